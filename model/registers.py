ECHO_TAPS = 16

ID_VALUE = 0x52584401

# CONFIGURATION REGISTERS
# address: (name, field mask, reset value), in the walker's order
CONFIG = {
    0x004: ("CTRL", 0x00FF131F, 0x0000011F),
    0x008: ("GAIN", 0x00FF7777, 0x00030000),
    0x010: ("FRAME", 0x7FF, 0),
    0x014: ("OFFSET_SEED", 0x3FF, 0),
    0x018: ("DFE_SEED_H1", 0x3FF, 0),
    0x01C: ("DFE_SEED_H2", 0x3FF, 0),
    0x020: ("DFE_SEED_LEVEL", 0x3FF, 0x080),
    0x024: ("TIMING_SEED_PHASE", 0xFFFFF, 0),
    0x028: ("TIMING_SEED_INTEG", 0xFFFFF, 0),
}
for tap in range(4):
    CONFIG[0x030 + 4 * tap] = ("FFE_SEED%d" % tap, 0x1FF, 0x080 if tap == 1 else 0)
CONFIG[0x040] = ("ECHO_SEL", 0x1F, 0)
for tap in range(ECHO_TAPS):
    CONFIG[0x080 + 4 * tap] = ("ECHO_SEED%d" % tap, 0xFFF, 0)

WALKER_ORDER = list(CONFIG)

A_ID = 0x000
A_CTRL = 0x004
A_GAIN = 0x008
A_LOAD = 0x00C
A_FRAME = 0x010
A_OFFSET_SEED = 0x014
A_H1_SEED = 0x018
A_H2_SEED = 0x01C
A_LEVEL_SEED = 0x020
A_PHASE_SEED = 0x024
A_INTEG_SEED = 0x028
A_FFE_SEED = 0x030
A_ECHO_SEL = 0x040
A_ECHO_SEED = 0x080
A_STATUS = 0x100
A_STAT_OFFSET = 0x104
A_STAT_H1 = 0x108
A_STAT_H2 = 0x10C
A_STAT_LEVEL = 0x110
A_STAT_PHASE = 0x114
A_STAT_INTEG = 0x118
A_STAT_ECHO = 0x11C
A_STAT_FFE = 0x120
A_STAT_TX = 0x130
A_STAT_DEMAP = 0x134
A_STAT_MSE = 0x138
A_CAP_CTRL = 0x200
A_CAP_STATUS = 0x204
A_CAP_ADDR = 0x208
A_CAP_LO = 0x20C
A_CAP_HI = 0x210

# Transfer items carry the register address, or one of these.
ITEM_CAPTURE = A_CAP_CTRL
ITEM_LOAD = A_LOAD
ITEM_DONE = 0x3FF


def config_reset():
    return {address: reset for address, (name, mask, reset) in CONFIG.items()}
