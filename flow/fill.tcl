source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

load_stage trim 1

filler_placement $filler_cells
connect_supplies
check_placement

write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
estimate_parasitics -placement
report_timing_summary final
