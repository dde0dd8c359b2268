# CI's stitched placement: the global placement with its spares and scan chains stitched, as the place stage begins,
# without the place stage's repair. The landing checks (floorplan, macro-pin resets, early sign-off) read it.
source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

read_libraries
read_db $build/spares.odb
source $flow_dir/stitch.tcl
check_supplies
save_stage stitch
