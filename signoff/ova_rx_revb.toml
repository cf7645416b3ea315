include = "signoff/ova_rx_revb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ova_rx.v"
def = "build/pnr_revb/final.def"
gds = "build/pnr_revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ova_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ova_rx_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# POWER
[power]
workload = "test=workload"
