# Scan chains stitched by location: flops are grouped by the clock port that reaches them, laid out in a
# serpentine over the die and cut into equal chains, so that each chain's hops stay short.
set db_block [ord::get_db_block]

proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    set iterm ""
    foreach pin {CLK A A0 A1} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL" && [$found getNet] ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} { return {} }
  }
  return {}
}

# A first synchronizer stage is named so, or takes its D straight from a port, a tie or a flop of another clock.
proc first_stage {inst clock} {
  global scan_first_stage_names
  foreach pattern $scan_first_stage_names {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      set source [clock_source [[$iterm getInst] findITerm CLK]]
      if {[llength $source] && [lindex $source 0] ne $clock} { return 1 }
    }
  }
  return 0
}

# FLOPS BY CLOCK
set flops [dict create]
set falling 0
foreach inst [$db_block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set source [clock_source $clock_pin]
  if {![llength $source]} {
    error "no clock port reaches [$inst getName]"
  }
  lassign $source clock inverted
  if {$inverted} { incr falling }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inverted $x $y $inst]
}
if {$falling} {
  error "$falling flops are clocked on the falling edge, and chains have no lockup stage for them"
}

# SCAN ENABLE
set enable_net [[$db_block findBTerm $scan_enable] getNet]

# CHAINS
set bin [ord::microns_to_dbu 20.0]
set chain 0
set report {}
dict for {clock count} $scan_chains_by_clock {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set ordered {}
  foreach flop [dict get $flops $clock] {
    lassign $flop inverted x y inst
    set row [expr {$y / $bin}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lmap item [lrange $ordered $first $last] {lindex $item 2}]
    # A chain never ends on a first synchronizer stage: the last ordinary flop is moved to the end.
    for {set position [expr {[llength $members] - 1}]} {$position > 0} {incr position -1} {
      if {![first_stage [lindex $members $position] $clock]} break
    }
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]

    set in_term [$db_block findBTerm "scan_in\[$chain\]"]
    set out_term [$db_block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "chain $chain has no scan_in or scan_out port"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $db_block "scan_in\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $members {
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
      }
    }

    # The scan output was tied low in the netlist
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
    $out_term connect $net

    lappend report [format "chain %d clock %s flops %d first %s last %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}
if {$chain != $scan_chains} {
  error "stitched $chain chains, expected $scan_chains"
}
puts [join $report "\n"]
set file [open $build/reports/scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
