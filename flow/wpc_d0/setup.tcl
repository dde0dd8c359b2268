# D0 is A0's design in a square outline for a second SoC (doc/plan.rst, Derivative D0). It takes A0's
# settings and replaces those of its outline, pins, bands and spares; the rest, synthesis included, is
# A0's, so that D0 builds from the same netlist.
source [file join [file dirname [file normalize [info script]]] .. wpc setup.tcl]

# DESIGN
# D0 closes at the B0 margins from the start, so it reads B0's constraints: hold uncertainty 60 ps at
# slow and fast and core transitions at most 0.9 ns.
set sdc_func constraints/b0/wpc_func.sdc
set sdc_shift constraints/b0/wpc_shift.sdc

# FLOORPLAN
# Core 1:1 at 60% of the frozen synthesized cell area with the twelve macros: 3,077,135 um2, rounded to
# 3654 sites and 464 rows, 1753.92 um a side (3,076,235 um2).
set core_width 1753.92
set core_height 1753.92
set core_utilization_planned 0.60
# Two columns of macros in six rows: a lane's three banks in its quadrant's column, four bands of logic
set macro_columns 2
set macro_rows 6
set band_count 4
# The outer bands take a lane's statistics, the inner bands the rest of it (run 28)
set band_outer_height 130.0
# The spine between the columns is the one passage north to south
set corridor_min_width 300.0

# MACROS
# Lanes 0 and 1 hold the south half, west and east; lanes 2 and 3 the north half. Each lane's statistics
# banks face each other across its outer band, its coefficient bank faces the inner band from the
# back-to-back rows at the middle. The island row of the statistics bank stands in the middle of its
# half-column, leaving a passage at the core's side and one at the spine.
set macro_lane_column {0 west 1 east 2 west 3 east}
set macro_lane_half {0 south 1 south 2 north 3 north}

# PINS
set pins_south_spine {rb_sample[*] rb_decision[*] rb_gate rb_valid}
set pins_west_clock {clk rst_n}
# The reg_clk chain (chain 8) starts and ends beside the register port, where its flops are.
set pins_west_register {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_rdata[*] reg_ack reg_err irq scan_in[8] scan_out[8]}
set pins_east_scan_in {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set pins_east_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# REGIONS
# The south half holds A0's band A (lanes 0 and 1, context 0, alignment and input register), the north
# half its band B (lanes 2 and 3, context 1, registers, crossing and bank access).
set region_channel 0.0

# PLACEMENT
# The core starts at 60%, against A0's 52%, so the lanes fill their quadrants. At A0's target density of
# 0.62 the placer spread a lane's update over both its bands and the passages, and global route stayed
# 0.47 ns short on its correlation paths (run 28). Routing used 31% of its resources there.
set place_density 0.72

# SPARES
# One group a tile, the outer bands cut into 1 row of 11 tiles, about 159 by 130 um, the inner bands into
# 2 rows of 11, about 159 by 166 um. One row in the inner bands left a cell 323 um from its group (run 28).
set spare_columns 11
set spare_rows {1 2 2 1}
# The spine beside the outer rows and between the inner rows lies outside every band, so it gets a
# group at its middle on each of the three, whatever its placed cells.
set spare_fixed_groups {{0.5 0.039} {0.5 0.5} {0.5 0.961}}

# ROUTING
# D0's standard cells stand about 15,000 um2 under the area goal with the macro input diodes, so global
# route wins no area back.
set groute_recover_area 0.0
