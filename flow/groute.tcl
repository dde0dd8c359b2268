source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl
source $flow_dir/diodes.tcl
source $flow_dir/area.tcl

load_stage cts 1
apply_dont_use
source $flow_dir/routing_layers.tcl

# Diodes beside the macro inputs, on free sites of the rows by the pins, before anything is routed
place_macro_input_diodes $build/reports/macro_diodes.rpt
check_placement

# A few overflowing edges are left to the detailed router rather than stopping the stage
global_route -congestion_report_file $build/reports/groute.markers.rpt -verbose -allow_congestion
set_parasitics global_routing
estimate_parasitics -global_routing
report_timing_summary groute_before_repair

# REPAIR
# With the estimate fitted to the extraction, setup is repaired here, so that detailed routing starts
# near closure. Each buffer costs an incremental route, and the route follows the cells that
# legalization moves, so it starts ahead of the repair.
global_route -start_incremental
repair_electrical $route_slew_margin
hold_back_weak_buffers
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $groute_buffer_percent
if {$groute_recover_area > 0} {
  recover_area $groute_recover_area $groute_recover_slack [expr {$slew_limit * (1.0 - $route_slew_margin / 100.0)}]
}
release_weak_buffers
rejoin_macro_input_diodes
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

# Diodes where the global routes break the antenna ratio, before detailed routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
report_timing_summary groute
connect_supplies
check_supplies
save_stage groute
