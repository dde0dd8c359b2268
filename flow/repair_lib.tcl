# Repair procedures of the clock-tree and placement stages, and of the B0 rounds on a routed database.

# CLOCK GATES
# The tree is held for repair, but a held clock gate stops the resizer (RSZ-3006) when it buffers the gate's
# enable net in front of it. The gates are let go again: they come in one size and drive held clock nets,
# so repair can neither resize nor move them, and their enable nets can be buffered.
proc free_clock_gates {held} {
  global cts_gate_cell
  set kept {}
  set freed 0
  foreach object $held {
    if {![catch {$object getMaster} master] && [$master getName] eq $cts_gate_cell} {
      $object setDoNotTouch 0
      incr freed
    } else {
      lappend kept $object
    }
  }
  puts "repair: $freed clock gates freed for their enable nets"
  return $kept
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

# CLOCK FANOUT
# The tree builder puts no buffer at the branch points of a short local tree, so the root of a 64-sink
# group can drive 16 leaf buffers (run 11), over the kit's fanout limit of 8. Such a driver gets copies
# of itself, each with at most max_fanout of its loads, cut by place along the longer side. The copies
# hang on the driver's own input, so the depth of the tree does not change.
proc split_clock_fanout {max_fanout} {
  set db_block [ord::get_db_block]
  set copies 0
  set changed {}
  foreach {net inst} [clock_net_drivers] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || [[$inst getMaster] getName] ni [clock_buffer_masters]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {[llength $loads] <= $max_fanout || [llength [$net getBTerms]]} continue
    set input [[$inst findITerm A] getNet]
    set parts [cut_loads $loads $max_fanout]
    lappend changed $net
    foreach part [lrange $parts 1 end] {
      set copy [odb::dbInst_create $db_block [$inst getMaster] [$inst getName]_split$copies]
      set copy_net [odb::dbNet_create $db_block [$net getName]_split$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set sx 0.0
      set sy 0.0
      foreach load $part {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      $copy setLocation [ord::microns_to_dbu [expr {$sx / [llength $part]}]] [ord::microns_to_dbu [expr {$sy / [llength $part]}]]
      $copy setPlacementStatus PLACED
      lappend changed $copy_net
      incr copies
    }
  }
  global_connect
  puts "repair: $copies clock buffer copies split drivers over a fanout of $max_fanout"
  return $changed
}

# Each clock net with a cell driving it, and that cell
proc clock_net_drivers {} {
  set pairs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend pairs $net [$driver getInst]
  }
  return $pairs
}

proc clock_buffer_masters {} {
  global cts_buffers cts_root_buffer cts_sizes
  return [lsort -unique [concat $cts_buffers $cts_root_buffer $cts_sizes]]
}

proc cut_loads {loads limit} {
  set count [llength $loads]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set split [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [cut_loads [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                 [cut_loads [lrange $sorted $split end] $limit]]
}

# FAILING PATHS
# The data nets of the paths with less than margin of setup slack lose their wires, clock nets aside.
# With park, the wires are kept aside instead, and unroute_changed gives each net that repair left as it
# was its own wire back, so that only changed nets are routed again.
proc unroute_failing_paths {count margin {park 0}} {
  set db_block [ord::get_db_block]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
      dict set nets [$db_net getName] $db_net
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$park} {
      $wire detach
      dict set ::parked_wires $name $wire
    } else {
      odb::dbWire_destroy $wire
    }
    incr unrouted
  }
  puts "repair: $unrouted nets of paths under $margin ns of setup slack unrouted[expr {$park ? ", wires kept aside" : ""}]"
  return [dict values $nets]
}
