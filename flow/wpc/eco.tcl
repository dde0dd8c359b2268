source [file dirname [file dirname [info script]]]/lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/repair_lib.tcl
source $flow_dir/diodes.tcl
source $flow_dir/area.tcl

# B0 SETTINGS
set sdc_func constraints/b0/wpc_func.sdc
set eco_hold_margin 0.015
set eco_buffer_percent 2.5
set eco_antenna_rounds 3
# Repaired nets are estimated before they are routed again. With 5% under the 0.9 ns limit, 10 pins
# stayed 0.01 to 0.03 ns over it after routing, and 4 SRAM outputs over 64 fF (trial on run 9).
set eco_slew_margin 15
set eco_cap_margin 20
# B0's core transition limit (constraints/b0/wpc_func.sdc).
set eco_slew_limit 0.9
# Area won back from cells with setup slack to spare, so that A0's spares leave B0 under the area goal:
# run 24's B0 added 2,529 um2 to A0's 917,526 and came out 55 um2 over 920,000.
set eco_recover_area 2000.0
set eco_recover_slack 0.5

# LONG ROUTED NETS
# repair_design buffers a net by its placement estimate, so a routed net much longer than that estimate
# keeps its extracted slew: in run 24, A0's net erase[7] ran 1,167 um between pins 500 um apart and read
# 0.915 ns at a buffer input through all three B0 rounds. Each routed net that still reads over the slew
# aim after repair_design gets a drive-8 buffer at its driver's pin, which then drives the wire, unless
# the driver is a buffer of drive 8 or more already.
proc buffer_long_nets {slew_aim} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $slew_aim} continue
    set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(8|16)$} $master] || [$inst isDoNotTouch]} {
      puts [format "eco: %s reads %.3f ns, driven by %s, left to repair" [$net getName] $worst $master]
      continue
    }
    # The buffer takes the loads onto a net of its own, so that the driver keeps its net and that net's
    # name: with the buffer on the driver's side, the crossing access_wdata[20] lost its [[crossing]] entry.
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $sta_net] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name long_net_$count \
      -net_name long_net_${count}_loads
    puts [format "eco: %s reads %.3f ns, buffered at its driver %s (%s)" [$net getName] $worst [$inst getName] $master]
    incr count
  }
  puts "eco: $count long nets buffered"
}

# START
read_libraries
read_db $build/start.odb
# Fillers go before any estimate: removed after it, they leave the estimator inconsistent (EST-0104).
remove_fillers
source $flow_dir/routing_layers.tcl
# Placement estimates first, so that the resizer can estimate the nets that it changes; the
# extraction then annotates every routed net.
set_parasitics
estimate_parasitics -placement
read_parasitics $build/parasitics/start $corners
set ::clock_tree_built 1
read_constraints
apply_dont_use
report_timing_summary eco_start

set start_masters [cell_masters]
set start_connections [net_connections]
set start_places [cell_places]

# REPAIR
set held [freeze_clock_tree]
set held [free_clock_gates $held]
buffer_macro_outputs sg13g2_buf_2 51.0 slow
# As in A0, repair builds no fanout tree from the weakest buffers or the delay cells: a first trial
# hung a coefficient broadcast on sg13g2_buf_2 and lost 0.73 ns of setup on it.
hold_back_weak_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set slew_aim [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
buffer_long_nets $slew_aim
recover_area $eco_recover_area $eco_recover_slack $slew_aim
# Timing is estimated afresh after the swaps: the incremental worst slack kept a stale endpoint at
# -2.83 ns that no path report showed, and read +0.014 ns again once estimated anew (trial on run 24's A0).
estimate_parasitics -placement
read_parasitics $build/parasitics/start $corners

# Setup that the transition repair costs is won back on the failing paths only, estimated afresh: on a
# fully routed database the resizer builds from global routes and stops (RSZ-0074).
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  unroute_failing_paths 200 0.0
  estimate_parasitics -placement
  read_parasitics $build/parasitics/start $corners
  repair_timing -setup -max_buffer_percent $eco_buffer_percent -skip_pin_swap
}
release_weak_buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
release_clock_tree $held
report_timing_summary eco_repaired

# PLACEMENT
rejoin_macro_input_diodes
legalize $start_masters

# ROUTING
unroute_changed $start_masters $start_connections $start_places
route_changed eco
repair_eco_antennas $eco_antenna_rounds eco

# FILL AND SAVE
filler_placement $filler_cells
global_connect
check_placement
write_db $build/eco.odb
write_verilog $build/eco.v
