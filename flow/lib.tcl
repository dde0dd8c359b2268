set flow_dir [file dirname [file normalize [info script]]]
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)
source $flow_dir/$block/setup.tcl
file mkdir $build/reports

proc read_libraries {} {
  global corners libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Wire RC from the kit platform's correlation with extraction. Sign-off extracts with the kit's
# nominal rules and takes 1.12 and 0.88 of their capacitance for max and min RC, so the corners
# here are scaled the same way. The earlier estimate from the technology LEF read a fifth to a
# tenth of the extracted load on long nets and left macro address pins at 10 ns of slew.
proc set_parasitics {} {
  global corners
  set scale [dict create slow 1.12 fast 0.88 typ 1.0]
  set source [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set table [read $source]
  close $source
  foreach corner $corners {
    set factor [dict get $scale $corner]
    foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $table] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $table] {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

# Flow constraints: the functional mode with scan_en and test_mode left free.
# A name in the SDC that matches nothing stops the flow.
proc read_constraints {} {
  global sdc_func
  set ::flow_test_pins_free 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_func} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[regexp -line {^.*(not found|matches nothing|no .* match).*$} $text line]} {
    error "constraints name an object that does not exist: $line"
  }
}

# Unconstrained endpoints, missing delays and loops stop the flow.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "check_setup is not clean"
  }
}

proc load_stage {stage {tree_built 0}} {
  global build
  read_libraries
  read_db $build/$stage.odb
  set_parasitics
  set ::clock_tree_built $tree_built
  read_constraints
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc report_timing_summary {stage} {
  global build corners
  set file $build/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [join $lines "\n"]
  set summary [open $build/reports/$stage.slack.rpt w]
  puts $summary [join $lines "\n"]
  close $summary
  report_design_area
}

# The band fences guide global placement only. Legalizing around them was slow (rip-up in every fence), and
# repair and clock buffers join no group, so the fences are taken off once the cells sit in their bands.
proc release_regions {} {
  set db_block [ord::get_db_block]
  set released 0
  foreach group [$db_block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr released
  }
  foreach region [$db_block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "release_regions: $released placement groups released"
}

# WEAK BUFFERS
# Fanout trees, the reset trees among them, and setup repeaters are built from buffers of drive 4 and
# up: chains of the smallest buffers across a band gave the reset 3.3 ns of recovery miss (run 5).
# The delay cells are buffers too and are held back with them, except for hold repair.
proc hold_back_weak_buffers {} {
  set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
}

proc release_weak_buffers {} {
  unset_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
  apply_dont_use
}

# REPAIR BUFFER CHAINS
# Setup repair can string many single-fanout buffers in series along one net and then leave the path
# failing. Chains of at least min_length buffers that repair inserted (rebuffer*) are listed, and
# removed when asked, so that the next repair starts again from the plain net.
proc buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [regsub {^.*/} [$inst getName] ""]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || [llength [$output getBTerms]]} continue
    set sink [[lindex $sinks 0] getInst]
    if {[string match "rebuffer*" [regsub {^.*/} [$sink getName] ""]]} {
      dict set next [$inst getName] $sink
      dict set has_previous [$sink getName] 1
    }
  }
  set chains {}
  dict for {name sink} $next {
    if {[dict exists $has_previous $name]} continue
    set chain [list [$block findInst $name]]
    set current $name
    while {[dict exists $next $current]} {
      set following [dict get $next $current]
      lappend chain $following
      set current [$following getName]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

proc remove_buffer_chains {min_length} {
  set chains [buffer_chains $min_length]
  set names [lmap inst [concat {*}$chains] {$inst getName}]
  puts "remove_buffer_chains: [llength $chains] chains of $min_length or more, [llength $names] buffers"
  if {![llength $names]} {
    return 0
  }
  # remove_buffers strips every buffer, the clock tree too, when an argument matches nothing, so it is
  # given timer instances found by their exact names, one argument each.
  set cells {}
  foreach name $names {
    set cell [sta::find_instance $name]
    if {$cell eq "" || $cell eq "NULL"} {
      error "remove_buffer_chains: no timer instance $name"
    }
    lappend cells $cell
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$cells
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffer_chains: removed $removed buffers, expected [llength $names]"
  }
  return $removed
}
