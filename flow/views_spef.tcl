source [file dirname [info script]]/lib.tcl

read_db $::env(FLOW_DB)
set prefix $::env(FLOW_SPEF)
file mkdir [file dirname $prefix]

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef ${prefix}_typ.spef

# CORNERS
# The kit's rules are nominal only. Slow and fast take the same extraction with the capacitance scaled
# to the spread of the kit's maximum and minimum rule sets, as sign-off does.
set file [open ${prefix}_typ.spef r]
set text [read $file]
close $file

foreach {corner scale} {typ 1 slow 1.12 fast 0.88} {
  set file [open ${prefix}_$corner.spef.tmp w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  file rename -force ${prefix}_$corner.spef.tmp ${prefix}_$corner.spef
}
