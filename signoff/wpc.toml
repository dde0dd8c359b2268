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
