include = ["signoff/rxdsp_sram2048.limits.toml", "signoff/rxdsp_shared.toml"]
design = "design_sram2048.json"
name = "rxdsp_sram2048-opconfig"

# OPERATING CONFIGURATION
# As for rxdsp (signoff/rxdsp_opconfig.toml): the stored case steady from CTRL[4:0] = 0x07 on, for
# 800 us, on the one-SRAM layout. A second workload for the power check alone; no limit applies.
[power]
workload = "test=cases +case=steady"
from_ns = 178000
to_ns = 978000

[files]
synth = "build/synth-sram2048/rxdsp.v"
def = "build/pnr-sram2048/6_final.def"
gds = "build/pnr-sram2048/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sram2048/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
