include = ["signoff/rxdsp_compact_eco2.limits.toml", "signoff/rxdsp_common.toml"]
design = "build/eco2/design.json"

# LEVEL rxdsp_compact_eco2
# ECO 2: release 1.3's routed compact layout with each ADC lane's MSB inverted by a spare inverter, a
# metal-only change for an AFE that codes its samples in offset binary. The design file names the
# copy of the RTL and testbench that make patches under build/eco2, and the synthesized netlist is
# that copy's, so equiv and rtl compare the final netlist with the patched design.

# POWER
[power]
workload = "test=workload"

[files]
synth = "build/synth-eco2/rxdsp.v"
def = "build/pnr-eco2/6_final.def"
gds = "build/pnr-eco2/6_final.gds"

# METAL-ONLY CHANGE
# The start is release 1.3's compact final DEF, which make rebuilds and holds to its digest.
# - base_layers: the compact die's base masks are made, so every cell, fill included, keeps its
#   master and place.
# - clock_tree: the tree's cells, places and sinks are release 1.3's, so its insertion and skew hold.
# - ports, pins, pin_order, outline: the cost-down die's top wires the AFE and PCS to the same pins.
# - TopMetal1 and TopVia1 carry only the supply grid, which the change leaves as it is.
[frozen]
start = "build/pnr-compact/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "ECO 2 is a metal-only change of the compact die, whose base masks, clock tree, pins, outline and supply grid stay the compact level's"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The six port-buffer nets, the six inverter outputs and the tie-low nets of the groups used, with
# room for a few nets that the router must open.
[[goal]]
figure = "nets_rerouted"
max = 24

[decks]
extra_rules = false
