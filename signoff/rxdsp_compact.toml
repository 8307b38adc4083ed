include = ["signoff/rxdsp_compact.limits.toml", "signoff/rxdsp_common.toml"]
design = "design.json"

# LEVEL rxdsp_compact
# rxdsp's RTL laid out in the compact outline, with spare cells, from a synthesis of its own at the
# higher effort, which gives the smaller netlist. Its design file is rxdsp's. It shares the macro,
# modes, port environment, unread inputs, scan and crossings with the other levels through
# signoff/rxdsp_common.toml; its layout's files, frozen interface and decks' settings are its own.

# POWER
[power]
workload = "test=workload"

[files]
synth = "build/synth-compact/rxdsp.v"
def = "build/pnr-compact/6_final.def"
gds = "build/pnr-compact/6_final.gds"

# INTERFACE
# The die shrinks, so pin coordinates and the outline change; the ports and their order along each
# edge stay release 1.2's (which are release 1.1's), so that the chip top's AFE and PCS wiring
# carries over. The pins' offsets from the southwest die corner are compared by the project's pin
# comparison (make pin-compare).
[frozen]
start = "signoff/release_1_1_interface.def"
keep = ["ports", "pin_order"]
reason = "the cost-down die's top wires the AFE and PCS to the same ports in the same order as release 1.2's"

[decks]
extra_rules = false
