# LAYOUT THAT THE CHECK MUST REJECT
set core_utilization 0.40
set macro_row_pins {0 south 1 north 2 south 3 north}
set pins_west_band_a {reg_rdata[*]}
set route_layers Metal2-TopMetal2
