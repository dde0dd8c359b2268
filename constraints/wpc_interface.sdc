# CLOCK MARGINS
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

# READBACK, clk
set readback_inputs [get_ports {rb_sample[*] rb_decision[*] rb_gate rb_valid}]
set_input_delay {*}$clk_reference -max 2.9 $readback_inputs
set_input_delay {*}$clk_reference -min 0.0 $readback_inputs

# REGISTER PORT AND INTERRUPT, reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack reg_err irq}]
set_input_delay {*}$reg_clk_reference -max 5.0 $register_inputs
set_input_delay {*}$reg_clk_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_reference -max 5.0 $register_outputs
set_output_delay {*}$reg_clk_reference -min 0.0 $register_outputs

# SCAN, clk chains 0 to 7 and reg_clk chain 8
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max 2.0 $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max 2.0 $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_outputs
set_input_delay {*}$reg_clk_reference -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clk_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_reference -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_reference -min 0.0 [get_ports {scan_out[8]}]

if {[info exists ::flow_test_pins_free] && $::flow_test_pins_free} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_reference -max 2.0 $test_inputs
  set_input_delay {*}$clk_reference -min 0.0 $test_inputs
  # Flow only: sign-off times scan_en in the shift mode at 40 ns, and test_mode is static during test. At the
  # 7.30 ns period their trees would take repair from the functional paths, so only their hold is kept here.
  set_false_path -setup -from $test_inputs
}

# CROSSINGS AND ASYNCHRONOUS INPUTS
# The two clocks are asynchronous. Each register access crosses by a four-phase handshake through
# two-flop synchronizers, with address, write data and read data held stable while the qualifier crosses,
# so the held buses are bounded to one period of the faster clock rather than timed between the clocks.
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]

# Request, address and write data into the clk domain settle within the bound
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $crossing_bound
# Acknowledge, read data and interrupt into the reg_clk domain settle within the bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $crossing_bound
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets assert asynchronously and are released through synchronizers, so only their wire delay is bounded.
set_input_delay {*}$clk_reference 0.0 [get_ports rst_n]
set_input_delay {*}$reg_clk_reference -max 5.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_reference -min 0.0 [get_ports reg_rst_n]
# rst_n reaches its synchronizers and, in test mode, every clk flop within one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# reg_rst_n reaches its synchronizer and, in test mode, every reg_clk flop within one reg_clk period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
# Asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# Asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports reg_rst_n]
