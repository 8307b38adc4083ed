include = ["signoff/rxdsp_compact.limits.toml", "signoff/rxdsp_common.toml"]
design = "design.json"
name = "rxdsp_compact-opconfig"

# OPERATING CONFIGURATION
# As for rxdsp (signoff/rxdsp_opconfig.toml): the stored case steady from CTRL[4:0] = 0x07 on, for
# 800 us, on the compact layout. A second workload for the power check alone; no limit applies.
[power]
workload = "test=cases +case=steady"
from_ns = 178000
to_ns = 978000

[files]
synth = "build/synth-compact/rxdsp.v"
def = "build/pnr-compact/6_final.def"
gds = "build/pnr-compact/6_final.gds"
