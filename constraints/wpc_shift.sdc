# CLOCKS
set clk_period 40.0
set reg_clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# MODE
# Scan enable high: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] wpc_interface.sdc]
