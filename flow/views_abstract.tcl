source [file dirname [info script]]/lib.tcl

set out $::env(FLOW_VIEWS)
file mkdir $out

read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v
