include = ["signoff/rxdsp_compact_eco2.limits.toml", "signoff/rxdsp_common.toml"]
design = "build/eco2/design.json"
name = "rxdsp_compact_eco2-opconfig"

# OPERATING CONFIGURATION
# As for rxdsp (signoff/rxdsp_opconfig.toml): the stored case steady from CTRL[4:0] = 0x07 on, for
# 800 us, on the ECO 2 layout. A second workload for the power check alone; no limit applies.
[power]
workload = "test=cases +case=steady"
from_ns = 178000
to_ns = 978000

[files]
synth = "build/synth-eco2/rxdsp.v"
def = "build/pnr-eco2/6_final.def"
gds = "build/pnr-eco2/6_final.gds"
