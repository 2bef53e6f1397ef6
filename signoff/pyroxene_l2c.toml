include = "signoff/pyroxene_l2c.limits.toml"
design = "design.json"

[files]
synth = "build/pyroxene_l2c/synth/pyroxene_l2c.v"
def = "build/pyroxene_l2c/final/pyroxene_l2c.def"
gds = "build/pyroxene_l2c/final/pyroxene_l2c.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyroxene_l2c.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pyroxene_l2c.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"
