include = "signoff/jiujiang_pic.limits.toml"
design = "design.json"

[files]
synth = "build/jiujiang_pic/synth.v"
def = "build/jiujiang_pic/placed.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/jiujiang_pic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/jiujiang_pic.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; until then the RTL ties the scan outputs low"

# Scan ports in functional mode, and every port in shift mode, carry the
# tester's budget of 2 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
