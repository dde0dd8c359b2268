source [file join [file dirname [info script]] .. wpc_func.sdc]

# B0 MARGINS
# The next stepping raises the hold margin at slow and fast and tightens core transitions.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
