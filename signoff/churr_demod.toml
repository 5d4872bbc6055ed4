include = "signoff/churr_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/churr_demod.v"
odb = "build/flow/final/churr_demod.odb"
gds = "build/flow/final/churr_demod.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/churr_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/churr_demod_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow's own script after synthesis and placement"

[power]
workload = "test=workload"
