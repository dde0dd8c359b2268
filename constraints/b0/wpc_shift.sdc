source [file join [file dirname [info script]] .. wpc_shift.sdc]

# B0 MARGINS
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
