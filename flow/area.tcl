# AREA RECOVERY
# Cells whose output has setup slack to spare step down one drive strength at a time, the largest saving
# first, until the wanted area is won. A step stands if the output keeps 0.1 ns less than the wanted
# slack and every load stays under the slew aim; repair runs after it. Buffers stay at
# drive 4 and up, as the weak-buffer rule of flow/lib.tcl wants; flops, clock cells, delay, tie, fill
# and antenna cells, spares and dont_touch cells are left alone.
proc recover_area {wanted min_slack slew_aim} {
  global dont_use
  set masters [dict create]
  foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }
  set steps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_([a-z0-9]+))_([0-9]+)$} $master -> base function size]} continue
    if {[regexp {^(dly|tie|fill|decap|antenna|sdf|df|dl|lgcp|slgcp)} $function]} continue
    set smallest [expr {$function eq "buf" ? 4 : 1}]
    set target ""
    foreach candidate {8 4 2 1} {
      if {$candidate < $size && $candidate >= $smallest && [dict exists $masters ${base}_$candidate]} {
        set target ${base}_$candidate
        break
      }
    }
    if {$target eq ""} continue
    set used 0
    foreach pattern $dont_use {
      if {[string match $pattern $target]} {
        set used 1
      }
    }
    if {$used} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    lappend steps [list [expr {[dict get $masters $master] - [dict get $masters $target]}] [$inst getName] $master $target]
  }
  set won 0.0
  set count 0
  foreach step [lsort -real -decreasing -index 0 $steps] {
    if {$won >= $wanted} break
    lassign $step saving name master target
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    set slack [get_property $outputs slack_max]
    if {$slack eq "" || $slack < $min_slack} continue
    replace_cell $name $target
    set kept [expr {[get_property $outputs slack_max] >= $min_slack - 0.1}]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew > $slew_aim} {
        set kept 0
      }
    }
    if {!$kept} {
      replace_cell $name $master
      continue
    }
    set won [expr {$won + $saving}]
    incr count
  }
  puts [format "recover_area: %d cells stepped down, %.0f um2 won back" $count $won]
}
