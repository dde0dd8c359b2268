source [file dirname [info script]]/lib.tcl

read_libraries
read_db $build/groute.odb
source $flow_dir/routing_layers.tcl
detailed_route -output_drc $build/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
save_stage route
