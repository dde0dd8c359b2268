source [file dirname [info script]]/lib.tcl

read_libraries
read_db $build/route.odb
source $flow_dir/routing_layers.tcl

# Each repair round reroutes the changed nets, so the check runs again after it.
set violations [check_antennas -report_file $build/reports/antenna.rpt]
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build/reports/antenna.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt
save_stage antenna
