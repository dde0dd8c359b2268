source [file dirname [file dirname [info script]]]/lib.tcl
source $flow_dir/views_lib.tcl

# B0 SETTINGS
set sdc_func constraints/b0/wpc_func.sdc
set eco_hold_margin 0.015
set eco_buffer_percent 2.5
set eco_antenna_rounds 3

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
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

proc route_changed {} {
  global build
  detailed_route -output_drc $build/reports/eco_route.drc.rpt -droute_end_iter 64 -verbose 1
}

# START
read_libraries
read_db $build/start.odb
source $flow_dir/routing_layers.tcl
read_parasitics $build/parasitics/start $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary eco_start

remove_fillers
set db_block [ord::get_db_block]
set start_masters [cell_masters]
set start_connections [net_connections]
set start_places {}
foreach inst [$db_block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# FROZEN TREE
# Clock nets and the cells that drive them are untouchable during repair, so the tree stays as built.
set frozen_nets {}
set frozen_cells {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen_cells $inst
    }
  }
}
puts "eco: [llength $frozen_nets] clock nets and [llength $frozen_cells] clock cells held"

# REPAIR
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
report_timing_summary eco_repaired

# PLACEMENT
legalize $start_masters

# CHANGED NETS
# A net is routed again when its pins changed, or when one of its cells was resized or moved.
set changed {}
dict for {name pins} [net_connections] {
  if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
      && [dict get $start_places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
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

# ROUTING
# A fresh session holds no global routes, so an incremental pass sends every dirty net through the congestion
# loop. The whole block is routed globally instead, which takes about a minute, and only nets without wires
# are routed again in detail.
global_route -congestion_report_file $build/reports/eco_groute.rpt
route_changed

# ANTENNAS
# Rerouted nets can break the ratio again, so each round of diodes is followed by another routing pass.
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas] > 0} {incr round} {
  set before [cell_masters]
  repair_antennas sg13g2_antennanp/A -iterations 5
  legalize $before
  route_changed
}
check_antennas -report_file $build/reports/eco_antenna.rpt

# FILL AND SAVE
filler_placement $filler_cells
global_connect
check_placement
write_db $build/final.odb
write_verilog $build/final.v
