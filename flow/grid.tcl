source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

read_libraries
read_db $build/scan.odb

source $flow_dir/$block/grid.tcl
pdngen
check_supplies

save_stage grid
