set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# BANDS
# The bands are found from the placed macro rows. Each fence spans its band between the macro halos,
# so that a lane's pipeline still reaches its macro pins, and stops short of the east edge, where a
# channel is left for the clock entry, the reset synchronizers, the run tracking and repair buffers.
set row_tops {}
set row_bottoms {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_tops [ord::dbu_to_microns [$box yMax]]
  lappend row_bottoms [ord::dbu_to_microns [$box yMin]]
}
set row_tops [lsort -real -unique $row_tops]
set row_bottoms [lsort -real -unique $row_bottoms]
if {[llength $row_tops] != 4 || [llength $row_bottoms] != 4} {
  error "expected four macro rows, found [llength $row_tops]"
}
set band_a [list [expr {[lindex $row_tops 0] + $macro_halo}] [expr {[lindex $row_bottoms 1] - $macro_halo}]]
set band_b [list [expr {[lindex $row_tops 2] + $macro_halo}] [expr {[lindex $row_bottoms 3] - $macro_halo}]]
set fence_x1 [expr {$core_x1 - $region_channel}]

# MEMBERS
# Instances are matched on their hierarchical names with the escapes removed.
proc region_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

set members_a [region_members $region_band_a]
set members_b [region_members $region_band_b]
foreach {name members} [list band_a $members_a band_b $members_b] {
  if {![llength $members]} {
    error "region $name matches no instance"
  }
}

# FENCES
set boxes [dict create \
  band_a [list $core_x0 [lindex $band_a 0] $fence_x1 [lindex $band_a 1]] \
  band_b [list $core_x0 [lindex $band_b 0] $fence_x1 [lindex $band_b 1]]]
set report {}
foreach {name members} [list band_a $members_a band_b $members_b] {
  set region [odb::dbRegion_create $db_block $name]
  $region setRegionType EXCLUSIVE
  lassign [dict get $boxes $name] x0 y0 x1 y1
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set used [cell_area $members]
  lappend report [format "region %s: %d instances, %.0f um2 of cells in %.0f um2 (%.0f%%), box %s" $name \
    [llength $members] $used $area [expr {100 * $used / $area}] \
    [join [lmap value [dict get $boxes $name] {format %.1f $value}] " "]]
}

set free [list]
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} { lappend free $inst }
}
lappend report [format "outside the regions: %d instances, %.0f um2" [llength $free] [cell_area $free]]
puts [join $report "\n"]
set file [open $build/reports/regions.rpt w]
puts $file [join $report "\n"]
close $file
