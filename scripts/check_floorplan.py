#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SRAM_512 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_2048 = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# TARGETS
# Each level's core outline, utilization bound and macros, as the specification gives them: rxdsp's
# outline was fixed at RTL freeze, rxdsp_compact's is the compact derivative's (section "Compact
# derivative") and rxdsp_sram2048's the one-SRAM derivative's (section "One-SRAM derivative").
LEVELS = {
    "rxdsp": {"core": (1674.72, 1288.98), "utilization_limit": 0.58, "sram": SRAM_512, "macros": 4},
    "rxdsp_compact": {"core": (1528.32, 1175.58), "utilization_limit": 0.70, "sram": SRAM_512, "macros": 4},
    "rxdsp_sram2048": {"core": (1476.00, 1134.00), "utilization_limit": 0.70, "sram": SRAM_2048, "macros": 1,
                       "tm1_pairs": 20},
}
CHANNEL = (60.0, 6.0)  # pin side to pin side within a pair
PAIR_GAP = (40.0, 6.0)  # between the two pairs
HALO_OUTER = 20.0
HALO_PIN = 2.0
FLUSH = 0.5
CLOCK_CORNER = 100.0
SPARE_FREE_ROWS = 40.0  # under a single macro's pin edge
CAPTURE_ROWS = 30.0  # capture registers under a single macro's pin edge (the flow's six rows and halo)
CAPTURE_OVERHANG = 20.0  # beyond each end of the pin edge
TOP_SIGNAL_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAIN_CLOCKS = {chain: "clk_dsp" for chain in range(7)} | {7: "pclk"}
SPARE_GROUP = re.compile(r"(spare_\d+)_")

# The registers that drive the single macro's inputs or load its output.
CAPTURE_REGISTERS = ("u_capture.stage2_word", "u_capture.stage2_address", "u_capture.stage2_valid",
                     "u_capture.read_word")
CAPTURE_COUNTS = {"u_capture.stage2_word": 64, "u_capture.stage2_address": 11, "u_capture.stage2_valid": 1,
                  "u_capture.read_word": 64}

# (port pattern, edge, part of the edge)
PIN_RULES = [
    (r"clk_dsp", "south", "corner"),
    (r"afe_adc_data\[\d+\]", "south", "west"),
    (r"afe_phase_code\[\d+\]", "south", "west"),
    (r"tx_copy\[\d+\]", "north", "west"),
    (r"apb_\w+(\[\d+\])?", "north", "west"),
    (r"pclk|presetn|rst_dsp_n", "north", "west"),
    (r"scan_\w+(\[\d+\])?", "north", "west"),
    (r"rs_\w+(\[\d+\])?", "east", "south"),
]

# Cells with one input that pass a signal unchanged, and the clock gates.
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")

# DEF sections that end with END and a name
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "PROPERTYDEFINITIONS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, what):
        print(f"check: {'pass' if ok else 'FAIL'}  {what}")
        if not ok:
            self.count += 1


# PARSERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def kit_lefs(srams):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef") for sram in sorted(srams)]


def def_statements(path):
    """Yield the DEF as statements ending in ';', with the section each lies in."""
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not buffer:
                words = stripped.split()
                if words[0] in SECTIONS and section is None:
                    section = words[0]
                    continue
                if words[0] == "END":
                    if len(words) > 1 and words[1] == section:
                        section = None
                    continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []
    if buffer:
        raise ValueError(f"{path}: the file ends inside a statement")


def read_def(path):
    design = {
        "components": {},
        "pins": {},
        "nets": {},
        "rows": [],
        "blockages": [],
        "routed_layers": set(),
        "inputs": set(),
        "stripes": [],
    }
    unit = None
    for section, text in def_statements(path):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section is None:
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = [n / unit for n in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]) / unit, float(words[4]) / unit
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) / unit
                design["rows"].append((x, y, x + count_x * step_x, count_y))
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            place = None
            if match:
                place = (float(match.group(2)) / unit, float(match.group(3)) / unit, match.group(4))
            design["components"][name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text
            place = None
            if match:
                place = (float(match.group(2)) / unit, float(match.group(3)) / unit)
            design["pins"][name] = (place, special)
            if "+ DIRECTION INPUT" in text:
                design["inputs"].add(name)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            terminals = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0][len(name) + 3:])
            design["nets"][name] = terminals
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                design["routed_layers"].add(layer)
        elif section == "SPECIALNETS" and words[0] == "-":
            net = words[1]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                    text):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["stripes"].append((net, layer, int(width) / unit, int(x0) / unit, int(y0) / unit,
                                          int(x1) / unit, int(y1) / unit))
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            numbers = [float(w) for w in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            design["blockages"].append([n / unit for n in numbers[:4]])
    if unit is None or "die" not in design or not design["rows"]:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW statement")
    return design


def read_settings(paths):
    """The flow's settings, the level's file last, as the flow reads them."""
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+(\w+)\s+([^\s;#]+)", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["chain", "position", "instance", "clock"]:
            raise ValueError(f"{path}: no header line")
        for number, line in enumerate(stream, 2):
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(words[0]), int(words[1])
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{number}: position {position} out of order")
            chains[chain].append((words[2], words[3]))
    return chains


# CONNECTIVITY

class Netlist:
    def __init__(self, design):
        self.masters = {name: master for name, (master, _) in design["components"].items()}
        self.net_of = {}
        self.driver = {}
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if (instance == "PIN" and pin in design["inputs"]) or \
                        (instance != "PIN" and pin in OUTPUT_PINS):
                    self.driver[net] = (instance, pin)

    def source(self, instance, pin, through_gates=False):
        """Follow a pin's net back through buffers, inverters (and clock gates) to a flop or a
        port. Returns the terminal and the number of inverters passed."""
        inversions = 0
        for _ in range(200):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None, inversions
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin), inversions
            master = self.masters.get(instance, "")
            if BUFFER.match(master):
                pin = "A"
            elif INVERTER.match(master):
                pin = "A"
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                return (instance, pin), inversions
        return None, inversions


def unescape(name):
    return name.replace("\\", "")


# CHECKS

def keepout_intruders(design, sizes, sram, macros):
    """Keep-outs: the outer sides and the foot of the column take the wide halo, the pin sides the
    narrow one. No standard cell may lie in either."""
    zones = []
    for y0, x0, x1, y1, orient, name in macros:
        pin_side = "south" if orient == "N" else "north"
        zones.append((x0 - HALO_OUTER + FLUSH,
                      y0 - (HALO_PIN if pin_side == "south" else HALO_OUTER) + FLUSH,
                      x1, y1 + (HALO_PIN if pin_side == "north" else HALO_OUTER) - FLUSH, name))
    intruders = collections.Counter()
    for name, (master, place) in design["components"].items():
        if master == sram or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        x, y, _ = place
        for zx0, zy0, zx1, zy1, macro in zones:
            if x < zx1 and x + width > zx0 and y < zy1 and y + height > zy0:
                intruders[macro] += 1
    return intruders


def box_distance(box, x0, y0, x1, y1):
    dx = max(x0 - box[2], box[0] - x1, 0.0)
    dy = max(y0 - box[3], box[1] - y1, 0.0)
    return (dx * dx + dy * dy) ** 0.5


def check_macro(design, sizes, settings, sram, core, failures):
    """The one-SRAM level: a single macro in the northeast corner, pins facing south. Returns the
    macro as a list of one and the y of its pin edge."""
    core_x0, core_y0, core_x1, core_y1 = core
    macros = []
    for name, (master, place) in design["components"].items():
        if master == sram:
            width, height = sizes[sram]
            if place is None:
                failures.check(False, f"macro {name} is not placed")
                continue
            x, y, orient = place
            macros.append((y, x, x + width, y + height, orient, name))
    failures.check(len(macros) == 1, f"{len(macros)} {sram} placed, 1 expected")
    for key, target in (("sram_halo_outer", HALO_OUTER), ("sram_halo_pin", HALO_PIN),
                        ("spare_macro_pin_rows", SPARE_FREE_ROWS)):
        value = float(settings.get(key, "nan"))
        failures.check(abs(value - target) <= 0.5, f"flow setting {key} {value}, target {target}")
    failures.check(settings.get("sram_master") == sram and settings.get("sram_count") == "1",
                   f"flow settings sram_master {settings.get('sram_master')}, "
                   f"sram_count {settings.get('sram_count')}")
    if len(macros) != 1:
        return macros, core_y0

    # PLACEMENT
    y0, x0, x1, y1, orient, name = macros[0]
    failures.check(orient == "N", f"macro orientation {orient}, expected N (pins on the south edge)")
    failures.check(abs(y1 - core_y1) <= FLUSH, f"macro top {y1:.2f} um, core top {core_y1:.2f} um")
    failures.check(abs(x1 - core_x1) <= FLUSH, f"macro east edge {x1:.2f} um, core east edge {core_x1:.2f} um")

    # KEEP-OUTS
    intruders = keepout_intruders(design, sizes, sram, macros)
    failures.check(not intruders,
                   f"no cell inside the macro keep-out ({HALO_OUTER:.0f} um west, "
                   f"{HALO_PIN:.0f} um pin side): {dict(intruders) or 'none'}")
    halo = (x0 - HALO_OUTER, y0 - HALO_PIN, x1, min(y1, core_y1))
    covered = any(box[0] <= halo[0] + FLUSH and box[1] <= halo[1] + FLUSH and
                  box[2] >= halo[2] - FLUSH and box[3] >= halo[3] - FLUSH for box in design["blockages"])
    failures.check(covered, f"a placement blockage covers the macro and its halo, x {halo[0]:.2f} to "
                            f"{halo[2]:.2f}, y {halo[1]:.2f} to {halo[3]:.2f} um")

    # SPARE GROUPS
    # The rows under the pin edge are kept for the capture registers.
    groups = {}
    for component, (master, place) in design["components"].items():
        group = SPARE_GROUP.match(unescape(component))
        if not group or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        box = groups.setdefault(group.group(1), [place[0], place[1], place[0] + width, place[1] + height])
        box[:] = [min(box[0], place[0]), min(box[1], place[1]),
                  max(box[2], place[0] + width), max(box[3], place[1] + height)]
    band = (x0, y0 - SPARE_FREE_ROWS, x1, y0)
    inside = sorted(group for group, box in groups.items()
                    if box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1])
    under = [(y0 - box[3], group) for group, box in groups.items()
             if box[0] < x1 and box[2] > x0 and box[3] <= y0]
    nearest = f"{min(under)[1]} {min(under)[0]:.2f} um below it" if under else "none under it"
    failures.check(not inside,
                   f"no spare group within {SPARE_FREE_ROWS:.0f} um under the macro's pin edge "
                   f"({len(groups)} groups, nearest {nearest}): {inside or 'none'}")

    # CAPTURE REGISTERS
    # The flow keeps them in a region of rows under the pin edge; without it the placer left half of
    # them up to 450 um away.
    window = (x0 - CAPTURE_OVERHANG, y0 - CAPTURE_ROWS, x1 + CAPTURE_OVERHANG, y0)
    found = collections.defaultdict(list)
    for component, (master, place) in design["components"].items():
        instance = unescape(component)
        prefix = next((prefix for prefix in CAPTURE_REGISTERS if instance.startswith(prefix)), None)
        if prefix is None or not FLOP.match(master) or place is None:
            continue
        width, height = sizes[master]
        box = (place[0], place[1], place[0] + width, place[1] + height)
        within = (box[0] >= window[0] and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3])
        found[prefix].append((box_distance(box, x0, y0, x1, y0), within, instance))
    registers = [entry for prefix in CAPTURE_REGISTERS for entry in found[prefix]]
    print(f"capture registers: window x {window[0]:.2f} to {window[2]:.2f}, y {window[1]:.2f} to "
          f"{window[3]:.2f} um ({CAPTURE_ROWS:.0f} um under the pin edge, {CAPTURE_OVERHANG:.0f} um beyond "
          f"its ends)")
    for prefix in CAPTURE_REGISTERS:
        entries = found[prefix]
        if entries:
            distance, _, instance = max(entries)
            print(f"capture registers: {prefix}* {sum(entry[1] for entry in entries)} of {len(entries)} "
                  f"in the window, farthest {distance:.1f} um from the pin edge ({instance})")
        else:
            print(f"capture registers: {prefix}* none found")
    expected = sum(CAPTURE_COUNTS.values())
    outside = [entry[2] for entry in registers if not entry[1]]
    failures.check(len(registers) == expected and not outside,
                   f"capture registers in the {CAPTURE_ROWS:.0f} um under the pin edge: "
                   f"{len(registers) - len(outside)} of {len(registers)}, {expected} expected, "
                   f"outside: {outside[:4] or 'none'}")
    if registers:
        distance, _, instance = max(registers)
        print(f"capture registers: {sum(entry[1] for entry in registers)} of {len(registers)} in the window, "
              f"worst {distance:.1f} um from the pin edge ({instance})")
    return macros, y0


def check_design(args, failures):
    level = LEVELS[args.level]
    sram = level["sram"]
    sizes = read_lef_sizes(kit_lefs([sram]))
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    CORE = level["core"]
    UTILIZATION_LIMIT = level["utilization_limit"]
    print(f"level {args.level}: core {CORE[0]} x {CORE[1]} um, utilization at most {UTILIZATION_LIMIT:.0%}")

    # CORE
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core_y1 = max(row[1] + row[3] * row_height for row in design["rows"])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    print(f"core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um, "
          f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um")

    # OUTLINE
    width, height = core_x1 - core_x0, core_y1 - core_y0
    failures.check(abs(width - CORE[0]) < 0.01 and abs(height - CORE[1]) < 0.01,
                   f"core {width:.2f} x {height:.2f} um, {args.level} outline {CORE[0]} x {CORE[1]} um")
    for key, value in (("core_width", CORE[0]), ("core_height", CORE[1]),
                       ("utilization_limit", UTILIZATION_LIMIT)):
        setting = float(settings.get(key, "nan"))
        failures.check(abs(setting - value) < 1e-6, f"flow setting {key} {setting}")

    # UTILIZATION
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, _) in design["components"].items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            failures.check(False, f"component {name} of unknown master {master}")
            continue
        width, height = sizes[master]
        if master == sram:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    failures.check(utilization <= UTILIZATION_LIMIT,
                   f"utilization {utilization:.1%} (cells {cell_area:.0f} um2, macros "
                   f"{macro_area:.0f} um2), limit {UTILIZATION_LIMIT:.0%}")

    # SRAMS
    if level["macros"] == 1:
        macros, column_y0 = check_macro(design, sizes, settings, sram, (core_x0, core_y0, core_x1, core_y1),
                                        failures)
    else:
        macros = []
        for name, (master, place) in design["components"].items():
            if master == sram:
                width, height = sizes[sram]
                if place is None:
                    failures.check(False, f"macro {name} is not placed")
                    continue
                x, y, orient = place
                macros.append((y, x, x + width, y + height, orient, name))
        failures.check(len(macros) == 4, f"{len(macros)} SRAM macros placed, 4 expected")
        if len(macros) == 4:
            macros.sort(reverse=True)
            orients = [macro[4] for macro in macros]
            failures.check(orients == ["N", "FS", "N", "FS"],
                           f"macro orientations north to south {orients}, expected N FS N FS "
                           "(the lower macro of each pair MX)")
            failures.check(abs(macros[0][3] - core_y1) <= FLUSH,
                           f"upper macro top {macros[0][3]:.2f} um, core top {core_y1:.2f} um")
            east = max(abs(macro[2] - core_x1) for macro in macros)
            failures.check(east <= FLUSH, f"macros' east edges within {east:.2f} um of the core edge")
            for pair in (0, 1):
                upper, lower = macros[2 * pair], macros[2 * pair + 1]
                channel = upper[0] - lower[3]
                target, margin = CHANNEL
                failures.check(abs(channel - target) <= margin,
                               f"pair {pair} channel {channel:.1f} um, target {target:.0f} +-{margin:.0f}")
            gap = macros[1][0] - macros[2][3]
            target, margin = PAIR_GAP
            failures.check(abs(gap - target) <= margin,
                           f"gap between the pairs {gap:.1f} um, target {target:.0f} +-{margin:.0f}")

            intruders = keepout_intruders(design, sizes, sram, macros)
            failures.check(not intruders,
                           f"no cell inside a macro keep-out ({HALO_OUTER:.0f} um outer, "
                           f"{HALO_PIN:.0f} um pin side): {dict(intruders) or 'none'}")
            failures.check(len(design["blockages"]) >= 4,
                           f"{len(design['blockages'])} placement blockages around the macros")
            column_y0 = macros[3][0]
        else:
            column_y0 = core_y0

        for key, target in (("sram_channel", CHANNEL[0]), ("sram_pair_gap", PAIR_GAP[0]),
                            ("sram_halo_outer", HALO_OUTER), ("sram_halo_pin", HALO_PIN)):
            value = float(settings.get(key, "nan"))
            failures.check(abs(value - target) <= 0.5, f"flow setting {key} {value}, target {target}")

    # POWER GRID
    # Core straps on Metal5 are the ones west of the SRAM column. Each lies midway between two rails,
    # and the straps of a net repeat at the strap pitch over the whole core height.
    strap_width = float(settings.get("m5_width", "nan"))
    strap_pitch = float(settings.get("m5_pitch", "nan"))
    column_x = min((macro[1] for macro in macros), default=core_x1)
    for net in ("VDD", "VSS"):
        centres = sorted({round(y0, 3) for stripe_net, layer, width, x0, y0, x1, y1 in design["stripes"]
                          if stripe_net == net and layer == "Metal5" and abs(width - strap_width) < 1e-3
                          and y0 == y1 and min(x0, x1) < column_x - HALO_OUTER})
        expected = int((core_y1 - core_y0) // strap_pitch)
        failures.check(len(centres) >= expected,
                       f"{net}: {len(centres)} Metal5 core straps of {strap_width} um, at least {expected} expected")
        misplaced = [y for y in centres
                     if abs((y - core_y0) % row_height - row_height / 2) > 0.01]
        failures.check(not misplaced, f"{net}: Metal5 core straps midway between rails, off: {misplaced or 'none'}")
        gaps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
        failures.check(gaps <= {round(strap_pitch, 2)}, f"{net}: Metal5 core strap pitch {sorted(gaps)} um, setting {strap_pitch}")

    # TOPMETAL1 PAIRS
    if "tm1_pairs" in level:
        tm1_width = float(settings.get("tm1_width", "nan"))
        tm1_pitch = float(settings.get("tm1_pitch", "nan"))
        vss_x = core_x0 + float(settings.get("tm1_offset", "nan"))
        vdd_step = tm1_width + float(settings.get("tm1_spacing", "nan"))
        straps = {net: sorted({round(x0, 3) for stripe_net, layer, width, x0, y0, x1, y1 in design["stripes"]
                               if stripe_net == net and layer == "TopMetal1" and x0 == x1
                               and abs(width - tm1_width) < 1e-3})
                  for net in ("VSS", "VDD")}
        pairs = level["tm1_pairs"]
        expected = {"VSS": [vss_x + pair * tm1_pitch for pair in range(pairs)],
                    "VDD": [vss_x + vdd_step + pair * tm1_pitch for pair in range(pairs)]}
        ok = all(len(straps[net]) == pairs and
                 all(abs(found - wanted) < 0.01 for found, wanted in zip(straps[net], expected[net]))
                 for net in straps)
        failures.check(ok, f"{len(straps['VSS'])} VSS and {len(straps['VDD'])} VDD TopMetal1 straps of "
                           f"{tm1_width} um, expected {pairs} pairs from x {vss_x:.2f} um at {tm1_pitch} um, "
                           f"VDD {vdd_step:.2f} um east of VSS")

    # PINS
    misplaced = []
    unruled = []
    placed = 0
    for name, (place, special) in design["pins"].items():
        if special:
            continue
        port = unescape(name)
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], port)), None)
        if rule is None:
            unruled.append(port)
            continue
        if place is None:
            misplaced.append(f"{port} (not placed)")
            continue
        placed += 1
        x, y = place
        edge = {abs(y - die_y0): "south", abs(y - die_y1): "north",
                abs(x - die_x0): "west", abs(x - die_x1): "east"}[min(abs(y - die_y0), abs(y - die_y1),
                                                                      abs(x - die_x0), abs(x - die_x1))]
        _, side, part = rule
        ok = edge == side
        if part == "west":
            ok = ok and x < (die_x0 + die_x1) / 2
        elif part == "south":
            ok = ok and y < column_y0
        elif part == "corner":
            ok = ok and (x - die_x0) + (y - die_y0) <= CLOCK_CORNER
        if not ok:
            misplaced.append(f"{port} ({edge} at {x:.1f}, {y:.1f})")
    failures.check(not unruled, f"every port has a side: {unruled[:8] or 'yes'}")
    failures.check(placed > 0 and not misplaced,
                   f"{placed} signal pins on their sides, misplaced: {misplaced[:8] or 'none'}")

    # ROUTING LAYERS
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        layers = value.split("-")
        ok = len(layers) == 2 and all(layer in LAYER_ORDER for layer in layers) and \
            LAYER_ORDER.index(layers[1]) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER)
        failures.check(ok, f"flow setting {key} {value or '(missing)'}, top layer {TOP_SIGNAL_LAYER}")
    high = sorted(layer for layer in design["routed_layers"]
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER))
    failures.check(not high, f"no signal wire above {TOP_SIGNAL_LAYER}: {high or 'none'}")

    # SCAN CHAINS
    chains = read_chains(args.chains)
    failures.check(sorted(chains) == list(range(8)), f"chains {sorted(chains)}, expected 0 to 7")
    netlist = Netlist(design)
    components = {unescape(name): name for name in design["components"]}
    scan_flops = {name for name, (master, _) in design["components"].items() if SCAN_FLOP.match(master)}

    def key(terminal):
        if terminal is None:
            return None
        return terminal[1] if terminal[0] == "port" else unescape(terminal[0])

    listed = set()
    for chain, members in sorted(chains.items()):
        problems = []
        clocks = set()
        previous = ("port", f"scan_in[{chain}]")
        for instance, _ in members:
            name = components.get(unescape(instance))
            if name is None:
                problems.append(f"{instance} is not in the layout")
                break
            listed.add(name)
            clocks.add(key(netlist.source(name, "CLK", through_gates=True)[0]))
            source, inversions = netlist.source(name, "SCD")
            if key(source) != key(previous) or inversions % 2:
                problems.append(f"SCD of {instance} comes from {key(source)} through {inversions} "
                                f"inverters, not from {key(previous)}")
            previous = (name, "Q")
        if not problems:
            end, inversions = netlist.source("PIN", f"scan_out[{chain}]")
            if key(end) != key(previous) or inversions % 2:
                problems.append(f"scan_out[{chain}] comes from {key(end)} through {inversions} "
                                f"inverters, not from {key(previous)}")
        expected = CHAIN_CLOCKS.get(chain)
        failures.check(not problems and clocks == {expected},
                       f"chain {chain}: {len(members)} flops on {sorted(map(str, clocks))}, expected {expected}"
                       + (f", {problems[0]}" if problems else ""))
    missing = scan_flops - listed
    failures.check(not missing, f"every scan flop is in a chain, {len(missing)} left out")
    lengths = [len(chains[chain]) for chain in range(7) if chain in chains]
    failures.check(bool(lengths) and max(lengths) - min(lengths) <= 1,
                   f"clk_dsp chain lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="flow settings, then the level's own, as the flow reads them")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rxdsp",
                        help="the level whose outline and utilization bound apply")
    args = parser.parse_args()

    failures = Failures()
    try:
        check_design(args, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check: FAIL  {error}")
        return 1
    print(f"check: {'FAIL' if failures.count else 'PASS'}  floorplan and scan, {failures.count} failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
