# MACRO INPUT DIODES
# An SRAM input is a small gate (0.20 um2) behind the macro's own wire, which takes up to 41% of the
# antenna limit and which check_antennas does not see in full. Each input that logic drives gets an
# sg13g2_antennanp in the first row beside the macro's halo, under its pin or as near as the row allows, so
# that the router joins the diode to the pin on the lowest metal and the gate is protected from there up.
# Those rows lie in the pin strip, whose blockage detailed placement takes as a hard one, so the strip gives
# up its two rows nearest the halo; the diodes take free sites there and are held FIRM, and a row that is
# full passes the rest to the next. Pins on a tie cell's net
# are left out: the tie cell beside them is such a diffusion itself. Each diode keeps its pin in the
# property macro_pin, so that a repair that splits the net can be undone for the diode
# (rejoin_macro_input_diodes). Returns the number placed.
proc place_macro_input_diodes {report} {
  global macro_halo
  set db_block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode_master getWidth]
  set halo [ord::microns_to_dbu $macro_halo]

  # Rows by their bottom edge, and the spans that placed cells take in each
  set rows [dict create]
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  set taken [dict create]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set stream [open $report w]
  puts $stream "# diode net macro/pin x y (um)"
  set placed 0
  set tied 0
  set farthest 0
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set on_tie 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set on_tie 1
        }
      }
      if {$on_tie} {
        incr tied
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] == [$box yMin]} {
        set side bottom
      } elseif {[$pin_box yMax] == [$box yMax]} {
        set side top
      } else {
        error "place_macro_input_diodes: [$inst getName]/[[$iterm getMTerm] getName] is on neither the bottom nor the top edge"
      }
      lappend pins [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $side]
    }
    # The two rows beside the halo on each side, nearest first, freed from the pin strip
    set below [lrange [lreverse [lmap y $row_bottoms {expr {[lindex [dict get $rows $y] 0 4] <= [$box yMin] - $halo ? $y : [continue]}}]] 0 1]
    set above [lrange [lmap y $row_bottoms {expr {$y >= [$box yMax] + $halo ? $y : [continue]}}] 0 1]
    if {[llength $below] == 2} {
      clear_blockages [$box xMin] [lindex $below 1] [$box xMax] [$box yMin]
    }
    if {[llength $above] == 2} {
      clear_blockages [$box xMin] [$box yMax] [$box xMax] [lindex [dict get $rows [lindex $above 1]] 0 4]
    }
    foreach pin [lsort -integer -index 1 $pins] {
      lassign $pin iterm pin_x side
      set candidates [expr {$side eq "bottom" ? $below : $above}]
      set spot {}
      foreach y $candidates {
        set spot [free_site [dict get $rows $y] [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] \
          [expr {$pin_x - $width / 2}] $width]
        if {$spot ne {}} {
          lappend spot $y
          break
        }
      }
      if {$spot eq {}} {
        error "place_macro_input_diodes: no free site in the two rows beside [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $spot x orient y
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set diode [odb::dbInst_create $db_block $diode_master [regsub -all {[^A-Za-z0-9]+} "macro_diode_$pin_name" _]]
      odb::dbStringProperty_create $diode macro_pin $pin_name
      [$diode findITerm A] connect [$iterm getNet]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      # from the pin to the diode's nearer edge
      if {$side eq "bottom"} {
        set gap [expr {[$box yMin] - [lindex [dict get $rows $y] 0 4]}]
      } else {
        set gap [expr {$y - [$box yMax]}]
      }
      set distance [expr {abs($x + $width / 2 - $pin_x) + $gap}]
      set farthest [expr {max($farthest, $distance)}]
      puts $stream [format "%s %s %s %.2f %.2f" [$diode getName] [[$iterm getNet] getName] $pin_name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr placed
    }
  }
  close $stream
  puts [format "place_macro_input_diodes: %d diodes at macro inputs, the farthest %.2f um from its pin, %d tied inputs left to their tie cells" \
    $placed [ord::dbu_to_microns $farthest] $tied]
  return $placed
}

# Hard placement blockages lose the part that lies in the band y0 to y1 over the span x0 to x1: each one
# that reaches into it is made again over what is left on the far side, with its density.
proc clear_blockages {x0 y0 x1 y1} {
  set db_block [ord::get_db_block]
  foreach blockage [$db_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    foreach {ky0 ky1} [list $by0 [expr {min($by1, $y0)}] [expr {max($by0, $y1)}] $by1] {
      if {$ky1 > $ky0} {
        set kept [odb::dbBlockage_create $db_block $bx0 $ky0 $bx1 $ky1]
        $kept setMaxDensity $density
      }
    }
  }
}

# The free site nearest to x, within 40 um either way, for a cell of the width on the row segments of one
# height, as {x orient}, or {} if there is none. Segments are {x0 x1 orient site top}; spans are {x0 x1} of
# the cells placed at that height.
proc free_site {segments spans x width} {
  set reach [ord::microns_to_dbu 40.0]
  set near {}
  foreach span $spans {
    if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width} {
      lappend near $span
    }
  }
  set best {}
  foreach segment $segments {
    lassign $segment row_x0 row_x1 orient site
    set start [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$best ne {} && $step * $site >= abs([lindex $best 0] - $x)} break
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        set free 1
        foreach span $near {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free && ($best eq {} || abs($candidate - $x) < abs([lindex $best 0] - $x))} {
          set best [list $candidate $orient]
        }
      }
    }
  }
  return $best
}

# After a repair that may have buffered a macro input's net, each diode goes back onto the net of the pin
# it was placed for. Returns the number moved.
proc rejoin_macro_input_diodes {} {
  set db_block [ord::get_db_block]
  set moved 0
  foreach inst [$db_block getInsts] {
    set property [odb::dbStringProperty_find $inst macro_pin]
    if {$property eq "NULL" || $property eq ""} continue
    set pin_name [$property getValue]
    set slash [string last / $pin_name]
    set macro [$db_block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$macro eq "NULL"} {
      error "rejoin_macro_input_diodes: no macro for $pin_name"
    }
    set net [[$macro findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set anode [$inst findITerm A]
    if {$net ne "NULL" && [$anode getNet] ne $net} {
      $anode disconnect
      $anode connect $net
      incr moved
    }
  }
  puts "rejoin_macro_input_diodes: $moved diodes put back on their pins' nets"
  return $moved
}
