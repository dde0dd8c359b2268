source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl
source $flow_dir/supplies.tcl
source $flow_dir/diodes.tcl

# A0 closing round on the routed database, timed on its own extraction, with the tree frozen.
read_libraries
read_db $build/route.odb
source $flow_dir/routing_layers.tcl
set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# ANTENNAS
# Diodes for what detailed routing left over the ratio go in first, so that their nets are routed
# again in the round's one routing pass with the repaired ones, and repair times their load. A stage of its
# own cost two more passes over the block (1,502 s in run 17). They come before the parasitics are set up:
# repaired after them, the resizer stopped on the parasitics' state (EST-0104, run 19).
set antenna_nets [check_antennas -report_file $build/reports/route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
}

# Placement estimates first, so that the resizer can estimate the nets that it changes; the
# extraction then annotates every routed net.
set_parasitics
estimate_parasitics -placement
read_parasitics $build/parasitics/route $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary close_start

# REPAIR
set held [freeze_clock_tree]
hold_back_weak_buffers
# On a routed database the resizer can fail to split a net (RSZ-3006); repair then goes on without it.
if {[catch {repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin} message]} {
  if {![string match "*RSZ-3006*" $message]} {
    error $message
  }
  puts "close: repair_design stopped: $message"
}
repair_timing -setup -setup_margin $close_setup_margin -max_buffer_percent $close_buffer_percent

# On routed nets the resizer can resize and swap pins, but a net that it buffers is estimated from global
# routes that a fresh session does not hold, and it stops (RSZ-0074). Where setup still fails, the nets of
# the failing paths lose their wires, so that repair can buffer them on their placement estimate; they
# keep their extraction until repair changes them, and are routed again below with the rest.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  unroute_failing_paths 200 $close_setup_margin
  estimate_parasitics -placement
  read_parasitics $build/parasitics/route $corners
  repair_timing -setup -setup_margin $close_setup_margin -max_buffer_percent $close_buffer_percent -skip_pin_swap
}
release_weak_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $close_buffer_percent
release_clock_tree $held
report_timing_summary close_repaired

# ROUTING
rejoin_macro_input_diodes
legalize $start_masters
if {[unroute_changed $start_masters $start_connections $start_places]} {
  route_changed close
}
repair_eco_antennas 3 close
connect_supplies
check_supplies
save_stage close
