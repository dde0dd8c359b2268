source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl

set corner $::env(FLOW_CORNER)
set out $::env(FLOW_VIEWS)
file mkdir $out

# One corner per session: with several loaded, every model would take the slow clock-to-output.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(FLOW_DB)
read_parasitics $::env(FLOW_SPEF) $corner

# MODEL CONSTRAINTS
# The functional constraints are read without their driving cell, which write_timing_model would otherwise
# count into every arc of the model and so hide hold at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 3 > $build/reports/wpc_$corner.model.rpt
write_timing_model -library_name wpc_$corner -cell_name $design $out/wpc_$corner.lib
