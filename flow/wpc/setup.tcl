# DESIGN
set design wpc
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set macro_cell RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $sram_dir/lef/$macro_cell.lef]
set cell_gds $cell_dir/gds/sg13g2_stdcell.gds
set macro_gds [list $sram_dir/gds/$macro_cell.gds]

# The SRAM's fast view is characterized at -55 C, the cells at -40 C.
# The cells' Liberty is the revision that sign-off times with, the flow platform's copy of the kit's
# views: the kit's later revision read setup 0.3 ns worse on the same routed database (run 9).
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {slow fast}
set libs(slow) [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro_cell}_slow_1p08V_125C.lib]
set libs(fast) [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro_cell}_fast_1p32V_m55C.lib]
set libs(typ) [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${macro_cell}_typ_1p20V_25C.lib]

set sdc_func constraints/wpc_func.sdc
set sdc_shift constraints/wpc_shift.sdc

# CELL USE
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_kept_pattern {*u_revision*}
set tie_kept_count 16
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set synth_dont_use [concat $dont_use {sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dl*}]
# Electrical repair aims under the limits by these margins, in percent, taken from the routed extraction
# against the estimates of run 13's database (runs/run14_calibration.rst). Against the placement estimate,
# the 99th percentile of routed pin slew is 1.10 to 1.15 times on nets under 200 um and of driver load
# 1.17 to 1.26 times on nets under 500 um. Against the global-route estimate, pins near the limit read
# up to 1.37 times, so global route and the closing round repair at 25%, which also keeps A0's
# transitions near B0's 0.9 ns.
set repair_slew_margin 15
set repair_cap_margin 15
set route_slew_margin 25

# SYNTHESIS
set synth_kept_modules {wpc_lane wpc_context wpc_align wpc_regs wpc_reg_cdc wpc_bank_access}
set synth_period_ps 7300
set synth_abc_driver sg13g2_buf_4
set synth_abc_load_ff 6.0

# FLOORPLAN
set site CoreSite
# The outline is the one declared at RTL freeze (doc/plan.rst, Floorplan): core 2307.84 x 1538.46 um,
# 1.5:1 at 52% of the frozen synthesized area with the twelve macros; die 2328.00 x 1561.14 um.
set core_width 2307.84
set core_height 1538.46
set core_utilization_planned 0.52
set core_margin 10.0
# Three columns of macros in four rows, with two bands of logic between them
set macro_columns 3
set macro_rows 4
set band_count 2
set track_pitch_x 0.48
set track_pitch_y 0.42
set row_height 3.78

# MACROS
set macro_lane_pattern {lane\W*([0-3])}
set macro_bank_patterns {coef coef stat0 {stats?_?0} stat1 {stats?_?1}}
set macro_row_pins {0 north 1 south 2 north 3 south}
set macro_mirrored_bank stat1
set macro_back_gap 7.56
set macro_halo 5.0
set macro_pin_strip 25.0
set macro_pin_strip_density 50
set corridor_min_width 40.0

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}
set pins_west_band_a {rb_sample[*] rb_decision[*] rb_gate rb_valid}
set pins_north_west_mouth {reg_rdata[*] reg_ack reg_err irq}
set pins_north_east_mouth {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}
set pins_south_west_mouth {scan_en test_mode scan_in[*]}
set pins_south_east_mouth {scan_out[*]}
set pins_east_above_r0 {clk rst_n}

# SCAN
set scan_chains 9
set scan_chains_by_clock {clk 8 reg_clk 1}
set scan_enable scan_en
set scan_first_stage_names {*first_stage*}

# GRID
set grid_rail_width 0.44
set grid_top_layer TopMetal1
set grid_top_width 4.0
set grid_top_pitch 75.6
set grid_top_offset 20.0
set grid_macro_width 2.0
set grid_macro_pitch 15.0
set grid_macro_offset 2.0

# REGIONS
set region_channel 40.0
set region_band_a {{^g_lane\[[01]\]\.u_lane/} {^g_context\[0\]\.u_context/} {^u_align/} {^in_(sample|decision|gate|valid)(\[|\$)}}
set region_band_b {{^g_lane\[[23]\]\.u_lane/} {^g_context\[1\]\.u_context/} {^u_(regs|cdc|bank)/}}

# SPARES
# One group a tile, each band cut into 2 rows of 11 tiles (doc/plan.rst, Spare cells).
set spare_columns 11
set spare_rows 2
set spare_min_cells 200
set spare_min_groups 40
set spare_max_distance 300.0
set spare_fixed_groups {}
set spare_group {
  sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_inv_1 2
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_8 1
}

# PLACEMENT
set place_density 0.62
set place_routability -routability_driven
set place_pad_sites 1
# Tied pins share tie cells within 60 um, at most 8 pins a cell (the kit's fanout limit).
set tie_max_fanout 8
set tie_reach 60.0
set place_macro_output_ff 49.0

# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
# Leaves of sg13g2_buf_2 gave clock pins 179 ps of slew at typical, over the 150 ps that sign-off allows.
# Repeaters every 120 um made the lane trees 10 to 11 buffers deep and 3.6 ns long at slow; strong
# buffers every 300 um halve the depth.
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8}
# The builder buffers every level with its strongest buffer. Each local-tree buffer is then set to the
# smallest of these sizes whose loads see at most 0.12 ns of slew at slow, about 80 ps at typical (the
# tables' slow slews are 1.54 times the typical ones). At 0.16 ns the trees' delays followed their loads
# and the estimated skew rose from 0.49 to 0.61 ns on run 13's placement; drive 2 did the same.
set cts_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_sink_slew 0.12
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
# Groups of the designed tree (flow/wpc/clock.tcl): 64 sinks make a local tree of two levels, a root
# buffer and eight leaf buffers of eight sinks each.
set cts_group_size 64
set cts_clock_ports {clk reg_clk}
set cts_gate_cell sg13g2_slgcp_1
set cts_free_head_cell sg13g2_buf_1

# ROUTING
set route_layers Metal2-Metal5
set route_clock_layers Metal3-Metal5
# The corridors are the only vertical passage between the bands, so Metal2 keeps most of its tracks
# everywhere. A region adjustment can only lower capacity, and in the corridors it underflowed (GRT-0114).
set route_adjustments {Metal2 0.35 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin 0.03
set groute_buffer_percent 2.0
# Diodes at 30% under the antenna ratio: at 20%, 24 nets broke it after detailed routing (run 13) and
# their repair took another routing pass.
set antenna_margin 30
set setup_margin 0.0
# Area won back at global route from cells with setup slack to spare, for the diodes at the macro inputs
# (648 cells, 3,527 um2), so that A0 and B0 stay under the area goal of 920,000 um2: at global route
# without it, A0 stood at 916,756 um2 with 4,500 um2 of hold cells and 700 of diodes still to come
# (run 33). Its slew aim is the route margin under A0's core transition limit (constraints/wpc_func.sdc).
set groute_recover_area 4000.0
set groute_recover_slack 0.5
set slew_limit 1.2
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CLOSING
# The closing round on the routed database repairs against its extraction with a little margin.
set close_setup_margin 0.02
set close_buffer_percent 2.0
# The trim round after it repairs what routing the closing round's changes broke, 15% under the slew
# limit as B0's ECO does, and SRAM outputs over 80% of their 64 fF at the pin.
set trim_slew_margin 15
set trim_macro_output_ff 51.0
# Its hold repair aims 60 ps over the uncertainty: the routing after it took 50 ps of hold from an SRAM data
# input at fast, to -16 ps (run 16).
set trim_hold_margin 0.06

# CHECKS
# Placement repair builds fanout trees from drive-4 buffers and repairs setup, which took the placed
# utilization from the planned 52% to 57.7% (run 9).
set check_utilization_growth 0.07
