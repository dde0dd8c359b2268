# CLOCKS
set clk_period 7.30
set reg_clk_period 10.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# MODE
# The flow leaves both test pins free so that placement and repair also see the shift paths.
# Sign-off holds them at their functional values.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
  # Scan enable low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers active, no test bypass
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] wpc_interface.sdc]
