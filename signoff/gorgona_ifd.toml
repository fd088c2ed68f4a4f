include = "signoff/gorgona_ifd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gorgona_ifd.v"
def = "build/flow/5_detail.def"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gorgona_ifd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gorgona_ifd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the layout flow, after synthesis"
