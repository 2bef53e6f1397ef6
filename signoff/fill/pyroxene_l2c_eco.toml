# The filled layout of pyroxene_l2c_eco against its routed layout, for sign-off's frozen check alone
# (--only frozen). The level's own configuration holds its frozen check against the frozen revision.
include = "signoff/pyroxene_l2c_eco.limits.toml"
name = "pyroxene_l2c_eco_fill"
design = "design_eco.json"

[vars]
eco = "build/pyroxene_l2c_eco"

[files]
synth = "$eco/synth/pyroxene_l2c.v"
def = "$eco/filled/pyroxene_l2c.def"
gds = "$eco/filled/pyroxene_l2c.gds"

[frozen]
start = "$eco/final/pyroxene_l2c.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
