# Repair procedures of the last ECO rounds on a routed database (flow/fix.tcl, and B0).

# GATE INPUTS
# The clock gates are held with the tree, and the resizer stops (RSZ-3006) when it tries to buffer a net
# with a held load. Their enable and test-enable nets are held as well, so repair goes round them.
proc hold_gate_inputs {} {
  global cts_gate_cell
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cts_gate_cell} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "repair: [llength $held] clock-gate input nets held"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# MACRO OUTPUTS
# An SRAM output drives its capture flop across the macro's edge, and routed wires there read more load
# than the estimate (run 9: seven A_DOUT pins at 66 to 84 fF against 64). Each output whose net loads it
# over limit_ff in the extraction gets a buffer at the pin, so that the macro drives a few microns of wire.
proc buffer_macro_outputs {cell limit_ff corner} {
  set scene [sta::find_scene $corner]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set sta_net [$pin net]
      set load [expr {1e15 * [sta::Net_capacitance $sta_net $scene max]}]
      if {$load <= $limit_ff} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_full_name $sta_net] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_output_$count
      puts [format "repair: %s/%s loads %.1f fF, buffered at the pin" [$inst getName] [[$iterm getMTerm] getName] $load]
      incr count
    }
  }
  puts "repair: $count macro outputs over $limit_ff fF buffered"
  return $count
}
