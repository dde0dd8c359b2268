source [file dirname [info script]]/../lib.tcl
source $flow_dir/views_lib.tcl
source $flow_dir/eco_lib.tcl

# B1 routes only the nets that its connections changed; every cell, fill included, stays as B0 placed it.
read_libraries
read_db $build/eco.odb
source $flow_dir/routing_layers.tcl
set db_block [ord::get_db_block]
set start_masters [cell_masters]
set start_places [cell_places]

# CHANGED NETS
set file [open $build/eco_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set destroyed 0
foreach name $names {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    error "b1: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "b1: [llength $names] nets changed, $destroyed of them had wires"

# ROUTING
# Antennas are mended by jumpers only, since a diode would be a new cell.
route_changed b1
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/b1_antenna.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/b1_antenna.rpt

# UNCHANGED CELLS
if {[cell_masters] ne $start_masters || [cell_places] ne $start_places} {
  error "b1: a cell was added, removed, resized or moved"
}
save_stage final
