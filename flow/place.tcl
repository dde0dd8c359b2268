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
# Fanout trees, the reset trees among them, are built from buffers of drive 4 and up: chains of the
# smallest buffers across a band gave the reset 3.3 ns of recovery miss (run 5).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_dont_use $weak_buffers
repair_design
unset_dont_use $weak_buffers
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "buffer chains after setup repair: [llength [buffer_chains 4]]"
if {[remove_buffer_chains 4]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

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
