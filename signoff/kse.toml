include = "signoff/kse.limits.toml"
design = "design.json"

[files]
synth = "build/ihp/synth/kse.v"
def = "build/ihp/place/kse.def"

[[mode]]
name = "func"
sdc = ["constraints/kse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
