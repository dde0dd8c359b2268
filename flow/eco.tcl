source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)

# One corner and one mode per session, with the constraints read as sign-off reads them.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build/$stage.odb
read_parasitics $build/parasitics/$stage $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FIGURES
set scene [sta::find_scene $corner]
set figures [dict create \
  setup_wns_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
  setup_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
  hold_wns_ns [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
  hold_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}] \
  hold_violations [sta::endpoint_violation_count min] \
  setup_violations [sta::endpoint_violation_count max] \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count]]

set file [open $build/reports/eco_${stage}_${mode}_$corner.txt w]
dict for {key value} $figures {
  puts $file "$key $value"
}
close $file
puts $figures
report_check_types -max_slew -max_capacitance -violators -max_count 20 > $build/reports/eco_${stage}_${mode}_$corner.electrical.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/eco_${stage}_${mode}_$corner.hold.rpt
