source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl

set corner $::env(FLOW_CORNER)
set out $::env(FLOW_REPORT)

# One corner per session, as sign-off times it
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(FLOW_DB)
read_parasitics $::env(FLOW_SPEF) $corner

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set scan_enable [get_ports scan_en]

# THE SHIFT CONSTRAINTS
set endpoints [dict create]
foreach path [find_timing_paths -from $scan_enable -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [$path pin]
  dict set endpoints [get_full_name $endpoint] \
    "[get_property [get_cells -of_objects $endpoint] ref_name]/[get_property $endpoint lib_pin_name]"
}
set kinds [dict create]
dict for {name kind} $endpoints {
  dict incr kinds $kind
}
set lines [list "scan_en at $corner: [dict size $endpoints] endpoints, by cell and pin:"]
dict for {kind count} [lsort -stride 2 $kinds] {
  lappend lines [format "  %-24s %6d" $kind $count]
}
sta::redirect_string_begin
report_checks -from $scan_enable -path_delay max -format full_clock_expanded -digits 3
report_checks -from $scan_enable -path_delay min -format full_clock_expanded -digits 3
set paths [sta::redirect_string_end]

# WINDOW AT THE PIN
# With the input delays taken from the clk edge at the block's pin, the setup slack is the latest time
# after an edge at which scan_en may change, and the negated hold slack the earliest.
foreach clock {clk reg_clk} add {{} -add_delay} {
  set_input_delay -clock $clock -max 0.0 {*}$add $scan_enable
  set_input_delay -clock $clock -min 0.0 {*}$add $scan_enable
}
foreach side {max min} {
  set path [lindex [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1] 0]
  set slack($side) [expr {[$path slack] * 1e9}]
  set pin($side) [get_full_name [$path pin]]
}
lappend lines [format "window at the clk pin: scan_en may change from %.3f ns to %.3f ns after an edge" \
  [expr {-$slack(min)}] $slack(max)]
lappend lines [format "  latest bound by %s, earliest by %s" $pin(max) $pin(min)]

set file [open $out w]
puts $file [join $lines "\n"]
puts $file ""
puts $file $paths
close $file
puts [join $lines "\n"]
