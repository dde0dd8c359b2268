# WPC engine, B0 ECO targets from the specification, on top of the A0 limits

# CLOCKS
# A named entry after the A0 catch-all tightens it, so the hold margin is raised for both clocks in every mode.
[[timing.clock]]
name = ["clk", "reg_clk"]
uncertainty_ns = [0.06, 0.22]  # hold at slow and fast, setup

# CORE TRANSITION
# max_slew_ns stays at the A0 value of 1.2 here, since an included file can't set it again.
# The B0 constraints set 0.9 on the design, and the electrical check holds every net to it.

# ECO BUDGET
# At most 3% of the A0 instances added and 2% moved, as shares of the A0 instances without fill that the
# ECO started from, so that the budgets follow the A0 build.
[[goal]]
figure = "cells_added_share"
value = "cells_added / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[goal]]
figure = "cells_moved_share"
value = "cells_moved / (placed_cells - cells_added + cells_removed)"
max = 0.02
