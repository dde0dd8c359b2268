source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl

set mode $::env(FLOW_MODE)
set out $::env(FLOW_VIEWS)
file mkdir $out

# The reference register of each port budget is chosen at the slow, typical and fast corners together.
set corners {slow typ fast}
read_libraries
read_db $::env(FLOW_DB)
read_parasitics $::env(FLOW_SPEF) $corners

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/wpc_$mode.sdc
