source [file dirname [info script]]/lib.tcl

# Chains are stitched in a fresh session: the estimator stops on nets changed after its last estimate.
read_libraries
read_db $build/gplace.odb
source $flow_dir/stitch.tcl
release_regions

set_parasitics
read_constraints
apply_dont_use

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
hold_back_weak_buffers
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {[remove_buffer_chains 4]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}
release_weak_buffers

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_timing_summary place
check_constraints
save_stage place
