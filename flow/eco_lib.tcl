# ECO procedures shared by the A0 closing stage and the B0 script.

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# FROZEN TREE
# Clock nets and the cells that drive them are untouchable during repair, so the tree stays as built.
proc freeze_clock_tree {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  puts "eco: [llength $held] clock nets and cells held"
  return $held
}

proc release_clock_tree {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Cells that kept their master are locked while the legalizer runs, so that only new and resized cells move.
proc legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# CHANGED NETS
# A net loses its wires when its pins changed, or when one of its cells was resized or moved.
proc unroute_changed {masters connections places} {
  set db_block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  # Wires kept aside by unroute_failing_paths go back on the nets that did not change.
  if {[info exists ::parked_wires]} {
    set restored 0
    dict for {name wire} $::parked_wires {
      set net [$db_block findNet $name]
      if {$net ne "NULL" && ![dict exists $changed $name] && [$net getWire] eq "NULL"} {
        $wire attach $net
        incr restored
      } else {
        odb::dbWire_destroy $wire
      }
    }
    unset ::parked_wires
    puts "eco: $restored unchanged nets of the failing paths keep their wires"
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set wire [[$db_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $changed] nets changed, $destroyed of them had wires"
  return [dict size $changed]
}

# A fresh session holds no global routes, so an incremental pass sends every dirty net through the congestion
# loop. The whole block is routed globally instead, which takes about a minute, and only nets without wires
# are routed again in detail.
proc route_changed {report} {
  global build
  global_route -congestion_report_file $build/reports/${report}_groute.rpt -allow_congestion
  detailed_route -output_drc $build/reports/${report}_route.drc.rpt -droute_end_iter 64 -verbose 1
}

# ANTENNAS
# Rerouted nets can break the ratio again, so each round of diodes is followed by another routing pass.
# Diodes go in with the global-route stage's margin under the ratio: without one, each routing pass of
# run 16 left 1 to 15 nets for another round.
proc repair_eco_antennas {rounds report} {
  global build antenna_margin
  for {set round 0} {$round < $rounds && [check_antennas] > 0} {incr round} {
    set before [cell_masters]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
    legalize $before
    detailed_route -output_drc $build/reports/${report}_antenna.drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/reports/${report}_antenna.rpt
}
