include = ["signoff/rxdsp_sram2048.limits.toml", "signoff/rxdsp_shared.toml"]
design = "design_sram2048.json"

# LEVEL rxdsp_sram2048
# The one-SRAM derivative: its own design file (capture unit and wrapper for one 2048x64 SRAM), its
# own synthesis and layout. It shares the port environment, unread inputs, scan and crossings with
# the other levels through signoff/rxdsp_shared.toml; its macro, modes, files, frozen interface and
# decks' settings are its own.

# POWER
[power]
workload = "test=workload"

[files]
synth = "build/synth-sram2048/rxdsp.v"
def = "build/pnr-sram2048/6_final.def"
gds = "build/pnr-sram2048/6_final.gds"

# INTERFACE
# As for rxdsp_compact: the outline shrinks, and the ports and their order along each edge stay
# release 1.2's. The pins' offsets from the southwest die corner are the compact level's, compared
# by the project's pin comparison (make pin-compare).
[frozen]
start = "signoff/release_1_1_interface_sram2048.def"
keep = ["ports", "pin_order"]
reason = "a PHY die that takes this level wires the AFE and PCS to the same ports in the same order as release 1.2's"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# MODES
# The functional mode adds the two-cycle read from the macro to the read-data register. Shift has
# 40 ns and needs no exception.
[[mode]]
name = "func"
sdc = ["constraints/sram2048/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
