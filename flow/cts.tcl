source [file dirname [info script]]/lib.tcl
source $flow_dir/repair_lib.tcl
source $flow_dir/supplies.tcl

load_stage place
apply_dont_use
source $flow_dir/routing_layers.tcl

source $flow_dir/$block/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# The port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_electrical $repair_slew_margin
hold_back_weak_buffers
repair_timing -setup -setup_margin $setup_margin
if {[remove_buffer_chains 4]} {
  repair_timing -setup -setup_margin $setup_margin
}
release_weak_buffers
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary cts
connect_supplies
check_supplies
save_stage cts
