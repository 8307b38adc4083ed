include = ["signoff/rxdsp_compact_eco2.limits.toml", "signoff/rxdsp_common.toml"]
design = "build/eco2/design.json"
name = "rxdsp_compact_eco2-extra-rules"

# THE KIT'S EXTRA DRC RULES ON THE ECO 2 LAYOUT
# As for rxdsp_compact (signoff/rxdsp_compact_extra_rules.toml): the kit's extra rules once on the
# level's final GDS, alone (--only drc, in a folder of its own).
[power]
workload = "test=workload"

[files]
synth = "build/synth-eco2/rxdsp.v"
def = "build/pnr-eco2/6_final.def"
gds = "build/pnr-eco2/6_final.gds"

[decks]
extra_rules = true
