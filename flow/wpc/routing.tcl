# CORRIDORS
# The corridors beside the macro rows are the only vertical passage between the bands, so Metal2 there
# keeps most of its tracks. Elsewhere it is derated to keep the detailed router quick.
set db_block [ord::get_db_block]
set columns {}
set rows {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set columns [lsort -real -index 0 -unique $columns]
set rows [lsort -real -index 0 -unique $rows]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  foreach row $rows {
    set region [list [lindex $left 1] [lindex $row 0] [lindex $right 0] [lindex $row 1]]
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment $route_corridor_adjustment
  }
}
