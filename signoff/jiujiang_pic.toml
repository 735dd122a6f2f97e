include = "signoff/jiujiang_pic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jiujiang_pic.v"
def = "build/place/jiujiang_pic_placed.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jiujiang_pic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jiujiang_pic_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
