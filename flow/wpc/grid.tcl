# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, TopMetal1 straps across the whole block as its supply pins.
# Metal2 to Metal5 stay free for signals apart from the via stacks.
define_pdn_grid -name core -voltage_domains Core -pins $grid_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer $grid_top_layer -width $grid_top_width -pitch $grid_top_pitch \
  -spacing [expr {$grid_top_pitch / 2 - $grid_top_width}] -offset $grid_top_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $grid_top_layer]

# SRAM GRID
# The SRAM supplies run upright on Metal4, so Metal5 straps cross them and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_cell -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width $grid_macro_width -pitch $grid_macro_pitch \
  -spacing [expr {$grid_macro_pitch / 2 - $grid_macro_width}] -offset $grid_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $grid_top_layer]
