source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl

# START
# A0 trims its closed database; B0 trims its ECO's result with its own constraints, and fills it again.
set trim_from $::env(FLOW_TRIM_FROM)
set trim_to $::env(FLOW_TRIM_TO)
if {[info exists ::env(FLOW_SDC_FUNC)]} {
  set sdc_func $::env(FLOW_SDC_FUNC)
}
# B0's rounds keep the wires of the failing paths' nets that they leave as they were: routed afresh, the
# 154 unchanged nets of a trial cost 59 ps of setup (run 20). A0's round stays as run 19 built it.
set b0 [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b0"}]
read_libraries
read_db $build/$trim_from.odb
remove_fillers
set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# FAILING PATHS
# On a fully routed database the resizer estimates changed nets from global routes and stops (RSZ-0074),
# so the nets of the failing paths lose their wires first; they keep their extraction until repair
# changes them, and are routed again below.
source $flow_dir/routing_layers.tcl
set_parasitics
read_parasitics $build/parasitics/$trim_from $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary trim_start
set unrouted [unroute_failing_paths 200 $close_setup_margin $b0]

estimate_parasitics -placement
read_parasitics $build/parasitics/$trim_from $corners

# REPAIR
# Routing the nets that the last round changed can lengthen them: SRAM outputs and slews are repaired
# again on the extraction before setup and hold.
set held [freeze_clock_tree]
set held [free_clock_gates $held]
buffer_macro_outputs sg13g2_buf_2 $trim_macro_output_ff slow
hold_back_weak_buffers
if {[catch {repair_design -slew_margin $trim_slew_margin -cap_margin $repair_cap_margin} message]} {
  if {![string match "*RSZ-3006*" $message]} {
    error $message
  }
  puts "trim: repair_design stopped: $message"
}
repair_timing -setup -setup_margin $close_setup_margin -max_buffer_percent $close_buffer_percent -skip_pin_swap
release_weak_buffers
repair_timing -hold -hold_margin $trim_hold_margin -max_buffer_percent $close_buffer_percent
release_clock_tree $held
report_timing_summary trim_repaired

# ROUTING
legalize $start_masters
unroute_changed $start_masters $start_connections $start_places
route_changed trim
repair_eco_antennas 3 trim
if {[info exists ::env(FLOW_TRIM_FILL)]} {
  filler_placement $filler_cells
  global_connect
  check_placement
}
save_stage $trim_to
