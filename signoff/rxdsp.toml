include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp_common.toml"]
design = "design.json"

# LEVEL rxdsp
# Release 1.2's layout. What the levels share (macro, modes, port environment, unread inputs, scan
# and crossings) is in signoff/rxdsp_common.toml. The design, the synthesized netlist, the layout's
# files, the frozen interface and the decks' settings belong to each level, since included files
# cannot override each other.

# POWER
[power]
workload = "test=workload"

[files]
synth = "build/synth/rxdsp.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# INTERFACE OF RELEASE 1.1
# The chip top was built against release 1.1's LEF, so ports, pin shapes and layers, pin order and
# the die and core outline stay as they were. The start file keeps only the outline, rows and pins
# of release 1.1's final DEF.
[frozen]
start = "signoff/release_1_1_interface.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip top takes release 1.2 with no change: its floorplan reserved this outline and its wires meet these pins"

[decks]
extra_rules = false
