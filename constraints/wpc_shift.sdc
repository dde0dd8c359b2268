# CLOCKS
set clk_period 40.0
set reg_clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# MODE
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] wpc_interface.sdc]

# SCAN ENABLE
# scan_en is left free here, so that its tree is timed to every SE and SCE pin for both edges between
# shift and capture. The tester drives it with the scan inputs, in each clock's chains.
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_reference -max 2.0 $scan_enable
set_input_delay {*}$clk_reference -min 0.0 $scan_enable
set_input_delay {*}$reg_clk_reference -max 2.0 -add_delay $scan_enable
set_input_delay {*}$reg_clk_reference -min 0.0 -add_delay $scan_enable
