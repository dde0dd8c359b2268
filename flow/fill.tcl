source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

# D0 fills after its second trim round
load_stage [expr {[info exists ::env(FLOW_FILL_FROM)] ? $::env(FLOW_FILL_FROM) : "trim"}] 1

filler_placement $filler_cells
connect_supplies
check_supplies
check_placement

write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
estimate_parasitics -placement
report_timing_summary final
