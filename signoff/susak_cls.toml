include = "signoff/susak_cls.limits.toml"
design = "design.json"

[files]
synth = "build/susak_cls/synth/susak_cls.v"
odb = "build/susak_cls/route/final.odb"
gds = "build/susak_cls/final/susak_cls.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties the outputs low"
