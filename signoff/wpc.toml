include = "signoff/wpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wpc/synth.v"
odb = "build/wpc/final.odb"
gds = "build/wpc/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpc_shift.sdc"]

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
