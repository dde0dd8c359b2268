source [file dirname [info script]]/lib.tcl
source $flow_dir/repair_lib.tcl
source $flow_dir/supplies.tcl

# Chains are stitched in a fresh session: the estimator stops on nets changed after its last estimate.
read_libraries
read_db $build/spares.odb
source $flow_dir/stitch.tcl
release_regions

set_parasitics
read_constraints
apply_dont_use

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_electrical $repair_slew_margin
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
share_tie_cells [lindex $tie_low 0] $tie_max_fanout $tie_reach
share_tie_cells [lindex $tie_high 0] $tie_max_fanout $tie_reach

# SCAN ENABLE TREE
# The enable is timed at the 40 ns shift period only, so its fanout tree drops to buffers of drive 2.
# The electrical repair of the clock-tree stage upsizes any that then miss a limit.
set db_block [ord::get_db_block]
set weak_master [[ord::get_db] findMaster sg13g2_buf_2]
set enable_buffers 0
set frontier [list [$db_block findNet $scan_enable]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      $inst swapMaster $weak_master
      incr enable_buffers
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set frontier $next
}
puts "scan enable tree: $enable_buffers buffers at drive 2"

# SRAM OUTPUTS
# Routed loads of the read data nets read up to 1.31 times the placement estimate (runs/run14_calibration.rst),
# so an output whose estimate is over 64 fF / 1.31 gets a buffer at its pin.
estimate_parasitics -placement
buffer_macro_outputs sg13g2_buf_2 $place_macro_output_ff slow
detailed_placement

# SETUP REPAIR
hold_back_weak_buffers
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {[remove_buffer_chains 4]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}
release_weak_buffers

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# SPARES
# Fixed from here on, and the gates and buffers kept from every repair. The flops take no dont_touch,
# because the tree builder must connect their clock pins.
set spares 0
foreach inst [$db_block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
  incr spares
}
puts "spares fixed: $spares"

# SUPPLIES
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_timing_summary place
check_constraints
save_stage place
