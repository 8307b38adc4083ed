include = ["signoff/rxdsp_compact.limits.toml", "signoff/rxdsp_common.toml"]
design = "design.json"
name = "rxdsp_compact-extra-rules"

# THE KIT'S EXTRA DRC RULES ON THE COMPACT LAYOUT
# A release run of over 10,000 cells leaves the kit's extra rules out of drc. This variant runs them
# once on the level's final GDS, alone (--only drc, in a folder of its own). No other check is
# judged from it.
[power]
workload = "test=workload"

[files]
synth = "build/synth-compact/rxdsp.v"
def = "build/pnr-compact/6_final.def"
gds = "build/pnr-compact/6_final.gds"

[decks]
extra_rules = true
