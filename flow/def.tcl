source [file dirname [info script]]/lib.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
read_db $build/$stage.odb
write_def $build/$stage.def

set file [open $build/layout_files.txt w]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $file "lef $lef"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
  puts $file "gds $gds"
}
close $file
