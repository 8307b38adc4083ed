include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp_common.toml"]
design = "design.json"
name = "rxdsp-opconfig"

# OPERATING CONFIGURATION
# The stored case steady trains the link and writes CTRL[4:0] = 0x07 at 177.8 us. Power is taken
# over the next 800 us of it (100,000 cycles), with the offset, echo and FFE loops held. It is a
# second workload for the power check alone, and no limit applies to it.
[power]
workload = "test=cases +case=steady"
from_ns = 178000
to_ns = 978000

[files]
synth = "build/synth/rxdsp.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"
