source [file dirname [info script]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl
source $flow_dir/supplies.tcl
source $flow_dir/diodes.tcl

# SLEW AT THE MACRO INPUTS
# repair_design buffers a net by its placement estimate, so a routed net much longer than that estimate
# keeps its extracted slew (as B0's ECO finds for its long nets). With the diodes at the macro inputs,
# run 33's D0 kept four SRAM address pins at 0.62 to 0.65 ns against their Liberty limit of 0.5952 ns
# through both trim rounds. Each net with an SRAM input still over its limit gets a drive-8 buffer at its
# driver's pin, which takes every load and drives the wire; a driver that is a buffer of drive 8 or more,
# or dont_touch, is reported and left.
proc buffer_macro_input_slews {} {
  set db_block [ord::get_db_block]
  set macros [dict create]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name slew]} continue
    if {![dict exists $macros $inst_name]} continue
    set net [[[dict get $macros $inst_name] findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] "$inst_name/$pin_name $slew"
  }
  set count 0
  dict for {name pin} $nets {
    set sta_net [get_nets -quiet $name]
    set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "trim: $pin over its slew limit on $name, which has no driver to buffer"
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(8|16)$} $master] || [$inst isDoNotTouch]} {
      puts "trim: $pin over its slew limit, driven by $master, left as it is"
      continue
    }
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $sta_net] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_input_$count \
      -net_name macro_input_${count}_loads
    puts "trim: $pin over its slew limit, its net $name buffered at its driver [$inst getName] ($master)"
    incr count
  }
  puts "trim: $count macro input nets buffered"
}

# START
# A0 trims its closed database; B0 trims its ECO's result with its own constraints, and fills it again.
set trim_from $::env(FLOW_TRIM_FROM)
set trim_to $::env(FLOW_TRIM_TO)
if {[info exists ::env(FLOW_SDC_FUNC)]} {
  set sdc_func $::env(FLOW_SDC_FUNC)
}
# B0's rounds keep the wires of the failing paths' nets that they leave as they were: routed afresh, the
# 154 unchanged nets of a trial cost 59 ps of setup (run 20). A0's round stays as run 19 built it.
set b0 [expr {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b0"}]
read_libraries
read_db $build/$trim_from.odb
remove_fillers
set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# FAILING PATHS
# On a fully routed database the resizer estimates changed nets from global routes and stops (RSZ-0074),
# so the nets of the failing paths lose their wires first; they keep their extraction until repair
# changes them, and are routed again below.
source $flow_dir/routing_layers.tcl
set_parasitics
read_parasitics $build/parasitics/$trim_from $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary trim_start
set unrouted [unroute_failing_paths 200 $close_setup_margin $b0]

estimate_parasitics -placement
read_parasitics $build/parasitics/$trim_from $corners

# REPAIR
# Routing the nets that the last round changed can lengthen them: SRAM outputs and slews are repaired
# again on the extraction before setup and hold.
set held [freeze_clock_tree]
set held [free_clock_gates $held]
buffer_macro_outputs sg13g2_buf_2 $trim_macro_output_ff slow

# WEAK DRIVERS
# A drive-1 gate that drives a long wire on a failing path can take most of the path's delay, and repair
# may find no move for it (run 23: a nand3_1 into 51 fF took 0.61 ns of a path at -0.112 ns). Each such
# gate on a path under the margin that loads more than 30 fF gets a drive-4 buffer at its output pin,
# which then drives the wire. Clock gates and the clock nets they drive are the tree's, which stays frozen:
# a gated clock net on a failing path has no buffer put after its driver (RSZ-3003, run 33).
set scene [sta::find_scene slow]
set weak_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $close_setup_margin] {
  foreach pin [[$path_end path] pins] {
    if {![sta::Pin_is_driver $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![string match *_1 [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    if {[string match *lgcp* [[$inst getMaster] getName]] || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set load [expr {1e15 * [sta::Net_capacitance [$pin net] $scene max]}]
    if {$load > 30.0} {
      dict set weak_drivers [$inst getName]/[[$iterm getMTerm] getName] [list $iterm [get_full_name [$pin net]] $load]
    }
  }
}
set count 0
dict for {name item} $weak_drivers {
  lassign $item iterm net load
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name weak_driver_$count
  puts [format "trim: %s drives %.1f fF on a failing path, buffered at the pin" $name $load]
  incr count
}
puts "trim: $count weak drivers buffered"

hold_back_weak_buffers
if {[catch {repair_design -slew_margin $trim_slew_margin -cap_margin $repair_cap_margin} message]} {
  if {![string match "*RSZ-3006*" $message]} {
    error $message
  }
  puts "trim: repair_design stopped: $message"
}
buffer_macro_input_slews
repair_timing -setup -setup_margin $close_setup_margin -max_buffer_percent $close_buffer_percent -skip_pin_swap
release_weak_buffers
repair_timing -hold -hold_margin $trim_hold_margin -max_buffer_percent $close_buffer_percent
release_clock_tree $held
report_timing_summary trim_repaired

# ROUTING
rejoin_macro_input_diodes
legalize $start_masters
unroute_changed $start_masters $start_connections $start_places
route_changed trim
repair_eco_antennas 3 trim
if {[info exists ::env(FLOW_TRIM_FILL)]} {
  filler_placement $filler_cells
  check_placement
}
connect_supplies
check_supplies
save_stage $trim_to
