source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl

# FIX SETTINGS
# The macro's Liberty allows 64 fF on A_DOUT; outputs are buffered from 80% of it.
set fix_macro_output_ff 51.0
set fix_macro_output_buffer sg13g2_buf_2

# START
read_libraries
read_db $build/close.odb
set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# CLOCK FANOUT
# Split before any estimate; the split nets' extraction no longer fits them and is dropped with their wires.
foreach net [split_clock_fanout $cts_cluster_size] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source $flow_dir/routing_layers.tcl
set_parasitics
estimate_parasitics -placement
read_parasitics $build/parasitics/close $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary fix_start

# REPAIR
set held [freeze_clock_tree]
set held [free_clock_gates $held]
buffer_macro_outputs $fix_macro_output_buffer $fix_macro_output_ff slow
hold_back_weak_buffers
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $close_setup_margin -max_buffer_percent $close_buffer_percent
release_weak_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $close_buffer_percent
release_clock_tree $held
report_timing_summary fix_repaired

# ROUTING
legalize $start_masters
if {[unroute_changed $start_masters $start_connections $start_places]} {
  route_changed fix
  repair_eco_antennas 3 fix
}
save_stage fix
