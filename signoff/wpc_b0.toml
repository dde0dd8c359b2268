include = ["signoff/wpc.limits.toml", "signoff/wpc_b0.limits.toml"]
design = "design.json"
patience = 4

[vars]
layout = "wpc"                 # the A0 build folder under build/ that B0 was made from

[files]
synth = "build/$layout/synth.v"
odb = "build/b0/final.odb"
gds = "build/b0/final.gds"

# ECO START
# The start is the routed A0 database as the ECO found it. Fill is placed again, so it is not compared.
[frozen]
start = "build/b0/start.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/b0/wpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/wpc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# PORTS IN SHIFT MODE AND SCAN
# The readback and register budgets hold in shift as in function; scan ports come from the tester next to the block.
[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["reg_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["irq_line", "u_cdc.acknowledge", "u_cdc.requesting"]
reason = "interrupt, acknowledge and request are levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so in test each reset reaches every flop of its clock directly; the tester changes a reset only while both clocks are stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_cdc.engine_ready_sync", "u_cdc.u_sync_engine_ready.first_stage", "u_reset.released", "u_reset.u_sync_reset.first_stage"]
reason = "rst_n asserts asynchronously and is released through the clk reset synchronizer; the reg_clk side sees it through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.released", "u_reg_reset.u_sync_reset.first_stage"]
reason = "reg_rst_n asserts asynchronously and is released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_addr", "access_wdata", "access_write"]
reason = "the held request loads only at a transfer's start and is read in clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_rdata", "u_cdc.held_error"]
reason = "the held response loads before the acknowledge rises and is read in reg_clk only after the synchronized acknowledge rises"
