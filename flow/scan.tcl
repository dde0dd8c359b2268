source [file dirname [info script]]/lib.tcl

load_stage pins

# Scan flops go in before the grid: scan_replace fails once the grid is built.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
  if {[string match sg13g2_df* $master]} { incr plain_flops }
}
puts "scan flops $scan_flops, flops left without scan $plain_flops"
if {$plain_flops} {
  error "$plain_flops flops have no scan equivalent"
}

save_stage scan
