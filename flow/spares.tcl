source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

load_stage gplace
set db_block [ord::get_db_block]
set db [ord::get_db]

# BANDS
# The logic lies in the bands between macro rows.
set bands [macro_bands]
set core [$db_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set tile_width [expr {($core_x1 - $core_x0) / $spare_columns}]

# LOGIC BY TILE
# Each band is cut into spare_rows rows, one count for all bands or one for each, and spare_columns
# columns. A tile's group stands at the centroid of its logic cells, so that it sits among the logic that
# it may have to serve.
proc tile_of {x y} {
  global bands core_x0 tile_width spare_columns spare_rows
  set band [nearest_band $bands $y]
  lassign [lindex $bands $band] y0 y1
  set rows [expr {[llength $spare_rows] > 1 ? [lindex $spare_rows $band] : $spare_rows}]
  set row [expr {min($rows - 1, max(0, int(floor(($y - $y0) / (($y1 - $y0) / $rows)))))}]
  set column [expr {min($spare_columns - 1, max(0, int(floor(($x - $core_x0) / $tile_width))))}]
  return [list $band $row $column]
}

set tiles [dict create]
set logic {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns [$master getWidth]] / 2}]
  set y [expr {[ord::dbu_to_microns $y] + [ord::dbu_to_microns [$master getHeight]] / 2}]
  lappend logic [list $x $y]
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit top
  }
  dict lappend tiles [tile_of $x $y] [list $x $y $unit]
}

# GROUPS
set clock_net [[$db_block findBTerm clk] getNet]
set tie_low_master [$db findMaster [lindex $tie_low 0]]
set tie_high_master [$db findMaster [lindex $tie_high 0]]
set groups {}
set report {}
set spare_count 0
set spare_area 0.0

proc place_group {prefix x0 y0} {
  global db db_block clock_net tie_low tie_high tie_low_master tie_high_master spare_group spare_count spare_area \
    row_height groups
  set tie_low_inst [odb::dbInst_create $db_block $tie_low_master ${prefix}_tie_low]
  set tie_high_inst [odb::dbInst_create $db_block $tie_high_master ${prefix}_tie_high]
  set low_net [odb::dbNet_create $db_block ${prefix}_low]
  set high_net [odb::dbNet_create $db_block ${prefix}_high]
  [$tie_low_inst findITerm [lindex $tie_low 1]] connect $low_net
  [$tie_high_inst findITerm [lindex $tie_high 1]] connect $high_net
  set members [list $tie_low_inst $tie_high_inst]

  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regsub {^sg13g2_} $master_name {} type
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $db_block $master ${prefix}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $high_net }
          SCD - SCE { }
          default { $iterm connect $low_net }
        }
      }
      lappend members $inst
      incr spare_count
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }

  # Two rows of cells, centred on the group's place, for the legalizer to settle
  set row_width 0
  foreach inst $members {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
  }
  set half [expr {$row_width / 2}]
  set x [expr {[ord::microns_to_dbu $x0] - $half / 2}]
  set y [ord::microns_to_dbu [expr {$y0 - $row_height / 2}]]
  set placed 0
  foreach inst $members {
    if {$placed >= $half && $y < [ord::microns_to_dbu $y0]} {
      set x [expr {[ord::microns_to_dbu $x0] - $half / 2}]
      set y [expr {$y + [ord::microns_to_dbu $row_height]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set placed [expr {$placed + [[$inst getMaster] getWidth]}]
  }
  lappend groups [list $x0 $y0]
}

foreach key [lsort [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] < $spare_min_cells} continue
  lassign $key band row column
  set prefix [format "spare_b%d_r%d_c%02d" $band $row $column]

  set sum_x 0.0
  set sum_y 0.0
  set units [dict create]
  foreach cell $cells {
    lassign $cell x y unit
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr units $unit
  }
  set x0 [expr {$sum_x / [llength $cells]}]
  set y0 [expr {$sum_y / [llength $cells]}]
  place_group $prefix $x0 $y0
  set main_units [lrange [lsort -integer -decreasing -stride 2 -index 1 [dict get $units]] 0 3]
  lappend report [format "%-20s at %7.1f %7.1f, %5d logic cells in tile, units %s" $prefix $x0 $y0 \
    [llength $cells] $main_units]
}

# FIXED GROUPS
# Places outside the bands where repair buffers gather on long nets, given as fractions of the core
foreach point $spare_fixed_groups {
  lassign $point fx fy
  set x0 [expr {$core_x0 + $fx * ($core_x1 - $core_x0)}]
  set y0 [expr {$core_y0 + $fy * ($core_y1 - $core_y0)}]
  set prefix [format "spare_f%d" [llength $groups]]
  place_group $prefix $x0 $y0
  lappend report [format "%-20s at %7.1f %7.1f, fixed" $prefix $x0 $y0]
}

# REACH
# Distance from every logic cell to the nearest group, the figure that the spare plan states.
set distances {}
foreach cell $logic {
  lassign $cell x y
  set best 1e30
  foreach group $groups {
    lassign $group gx gy
    set best [expr {min($best, abs($x - $gx) + abs($y - $gy))}]
  }
  lappend distances $best
}
set distances [lsort -real $distances]
set count [llength $distances]
set summary [format "spares: %d groups, %d cells, %.1f um2; logic cell to nearest group: median %.0f um, 99%% %.0f um, max %.0f um" \
  [llength $groups] $spare_count $spare_area [lindex $distances [expr {$count / 2}]] \
  [lindex $distances [expr {int(0.99 * $count)}]] [lindex $distances end]]
puts $summary
set file [open $build/reports/spares.rpt w]
puts $file $summary
puts $file [join $report "\n"]
close $file
if {[llength $groups] < $spare_min_groups} {
  error "spares: only [llength $groups] groups, expected at least $spare_min_groups"
}
if {[lindex $distances end] > $spare_max_distance} {
  error [format "spares: a logic cell is %.0f um from its nearest group, over %.0f um" [lindex $distances end] $spare_max_distance]
}

connect_supplies
check_supplies

# The spare flops' scan pins are connected when the chains are stitched, at the start of the place stage.
save_stage spares
