include = ["signoff/rxdsp_sram2048.limits.toml", "signoff/rxdsp_shared.toml"]
design = "design_sram2048.json"
name = "rxdsp_sram2048-extra-rules"

# THE KIT'S EXTRA DRC RULES ON THE ONE-SRAM LAYOUT
# A release run of over 10,000 cells leaves the kit's extra rules out of drc. This variant runs them
# once on the level's final GDS, alone (--only drc, in a folder of its own). No other check is
# judged from it.
[power]
workload = "test=workload"

[files]
synth = "build/synth-sram2048/rxdsp.v"
def = "build/pnr-sram2048/6_final.def"
gds = "build/pnr-sram2048/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sram2048/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
