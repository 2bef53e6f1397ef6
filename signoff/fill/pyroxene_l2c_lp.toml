# The filled layout of pyroxene_l2c_lp against its routed layout, for sign-off's frozen check alone
# (--only frozen). The level's own configuration holds its frozen check against the frozen revision.
include = "signoff/pyroxene_l2c_lp.limits.toml"
name = "pyroxene_l2c_lp_fill"
design = "design_lp.json"

[files]
synth = "build/pyroxene_l2c_lp/synth/pyroxene_l2c.v"
def = "build/pyroxene_l2c_lp/filled/pyroxene_l2c.def"
gds = "build/pyroxene_l2c_lp/filled/pyroxene_l2c.gds"

[frozen]
start = "build/pyroxene_l2c_lp/final/pyroxene_l2c.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
