source [file dirname [file dirname [info script]]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl

# B0 SETTINGS
set sdc_func constraints/b0/wpc_func.sdc
set eco_hold_margin 0.015
set eco_buffer_percent 2.5
set eco_antenna_rounds 3
# Repaired nets are estimated before they are routed again. With 5% under the 0.9 ns limit, 10 pins
# stayed 0.01 to 0.03 ns over it after routing, and 4 SRAM outputs over 64 fF (trial on run 9).
set eco_slew_margin 15
set eco_cap_margin 20

# START
read_libraries
read_db $build/start.odb
# Fillers go before any estimate: removed after it, they leave the estimator inconsistent (EST-0104).
remove_fillers
source $flow_dir/routing_layers.tcl
# Placement estimates first, so that the resizer can estimate the nets that it changes; the
# extraction then annotates every routed net.
set_parasitics
estimate_parasitics -placement
read_parasitics $build/parasitics/start $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary eco_start

set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# REPAIR
set held [freeze_clock_tree]
set held [free_clock_gates $held]
buffer_macro_outputs sg13g2_buf_2 51.0 slow
# As in A0, repair builds no fanout tree from the weakest buffers or the delay cells: a first trial
# hung a coefficient broadcast on sg13g2_buf_2 and lost 0.73 ns of setup on it.
hold_back_weak_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Setup that the transition repair costs is won back on the failing paths only, estimated afresh: on a
# fully routed database the resizer builds from global routes and stops (RSZ-0074).
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  unroute_failing_paths 200 0.0
  estimate_parasitics -placement
  read_parasitics $build/parasitics/start $corners
  repair_timing -setup -max_buffer_percent $eco_buffer_percent -skip_pin_swap
}
release_weak_buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
release_clock_tree $held
report_timing_summary eco_repaired

# PLACEMENT
legalize $start_masters

# ROUTING
unroute_changed $start_masters $start_connections $start_places
route_changed eco
repair_eco_antennas $eco_antenna_rounds eco

# FILL AND SAVE
filler_placement $filler_cells
global_connect
check_placement
write_db $build/eco.odb
write_verilog $build/eco.v
