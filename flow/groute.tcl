source [file dirname [info script]]/lib.tcl

load_stage cts 1
apply_dont_use
source $flow_dir/routing_layers.tcl

# A few overflowing edges are left to the detailed router rather than stopping the stage
global_route -congestion_report_file $build/reports/groute.markers.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_timing_summary groute_before_repair

# Setup and hold are repaired on the routed database's own extraction (close.tcl). Against the
# global-route estimate, each buffer costs an incremental route: setup repair ran 45 minutes without
# finishing its first pass and hold repair 20 minutes (run 9), so this stage repairs slew and
# capacitance only.
hold_back_weak_buffers
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
release_weak_buffers

# The incremental route follows the cells that legalization moves, so it starts ahead of it.
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

# Diodes where the global routes break the antenna ratio, before detailed routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement
check_placement

estimate_parasitics -global_routing
report_timing_summary groute
save_stage groute
