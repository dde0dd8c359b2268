source [file dirname [info script]]/lib.tcl

read_libraries
read_db $build/scan.odb

source $flow_dir/$block/grid.tcl
pdngen

save_stage grid
