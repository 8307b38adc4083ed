include = ["signoff/rxdsp_shared.toml"]

# RELEASE 1.2'S MACRO AND MODES
# For rxdsp, rxdsp_compact and rxdsp_compact_eco2, which all hold the capture buffer in four 512x64
# SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
