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
