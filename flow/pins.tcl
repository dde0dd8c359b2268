source [file dirname [info script]]/lib.tcl

read_libraries
read_db $build/macros.odb

source $flow_dir/$block/pins.tcl

save_stage pins
