#!/usr/bin/env python3
import argparse
import array
import math
import os
import re
import struct
import sys
import zlib

# UNITS
# top-level instances in legend order
UNITS = [
    ("u_adc_front", (225, 87, 89)),
    ("u_echo", (78, 121, 167)),
    ("u_ffe", (242, 142, 43)),
    ("u_dfe", (89, 161, 79)),
    ("u_timing", (176, 122, 161)),
    ("u_demap", (237, 201, 72)),
    ("u_capture", (118, 183, 178)),
    ("u_regs", (156, 117, 95)),
    ("u_dsp_reset", (255, 157, 167)),
    ("u_mse", (20, 20, 20)),
]
OPTIONAL_UNITS = {"u_mse"}  # from ECO 1 on
NO_UNIT = (178, 178, 178)
SPARE = (215, 40, 215)
SPARE_GROUP = len(UNITS) + 1
SPARE_NAME = re.compile(r"\\?spare_\d+_")
UNIT_PREFIX = re.compile(r"\\?(u_[A-Za-z0-9_]+)[./]")
SYNTHESIS_NAME = re.compile(r"(_\d+_(_eco\d+)?|eco\d+)$")  # synthesis, and the ECO's netlist change
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)\w*$")  # not drawn
NEVER_UNIT = re.compile(r"sg13g2_(tie\w+|antenna\w*)$")  # grey wherever they are

# Nets with more pins than this are clocks, resets, scan enables and wide selects, which would
# smear one unit over the others.
VOTE_FANOUT = 32

# PORTS
PIN_GROUPS = [
    ("AFE pins", r"afe_\w+", (200, 30, 40)),
    ("transmit copy pins", r"tx_copy", (30, 80, 200)),
    ("APB pins", r"apb_\w+", (120, 70, 30)),
    ("scan pins", r"scan_\w+", (120, 120, 120)),
    ("RS output pins", r"rs_\w+", (210, 130, 0)),
    ("clock and reset pins", r"clk_dsp|pclk|presetn|rst_dsp_n", (0, 0, 0)),
]
CLOCK_PIN = "clk_dsp"

# DRAWING
BACKGROUND = (255, 255, 255)
DIE_FILL = (228, 228, 228)
CORE_FILL = (250, 250, 250)
OUTLINE = (40, 40, 40)
CORE_OUTLINE = (140, 140, 140)
MACRO_FILL = (205, 212, 222)
MACRO_PIN_EDGE = (60, 70, 90)
TEXT = (30, 30, 30)
MARGIN = 10
TICK = 6
CLOCK_TICK = 9
MIN_COVER = 0.3
LEGEND_COLUMNS = 4
LEGEND_ROW = 12

# A 5 x 8 font, one byte a row from the top, the leftmost column in bit 4.
FONT = {
    "A": "0E11111F11111100", "B": "1E11111E11111E00", "C": "0E11101010110E00",
    "D": "1E11111111111E00", "E": "1F10101E10101F00", "F": "1F10101E10101000",
    "G": "0E11101711110F00", "H": "1111111F11111100", "I": "0E04040404040E00",
    "J": "0702020202120C00", "K": "1112141814121100", "L": "1010101010101F00",
    "M": "111B151511111100", "N": "1111191513111100", "O": "0E11111111110E00",
    "P": "1E11111E10101000", "Q": "0E11111115120D00", "R": "1E11111E14121100",
    "S": "0F10100E01011E00", "T": "1F04040404040400", "U": "1111111111110E00",
    "V": "11111111110A0400", "W": "1111111515150A00", "X": "11110A040A111100",
    "Y": "11110A0404040400", "Z": "1F01020408101F00",
    "a": "00000E010F110F00", "b": "1010161911111E00", "c": "00000E1010110E00",
    "d": "01010D1311110F00", "e": "00000E111F100E00", "f": "0609081C08080800",
    "g": "00000F11110F010E", "h": "1010161911111100", "i": "04000C0404040E00",
    "j": "020006020202120C", "k": "1010121418141200", "l": "0C04040404040E00",
    "m": "00001A1515111100", "n": "0000161911111100", "o": "00000E1111110E00",
    "p": "00001E11111E1010", "q": "00000F11110F0101", "r": "0000161910101000",
    "s": "00000E100E011E00", "t": "08081C0808090600", "u": "0000111111130D00",
    "v": "00001111110A0400", "w": "0000111115150A00", "x": "0000110A040A1100",
    "y": "00001111110F010E", "z": "00001F0204081F00",
    "0": "0E11131519110E00", "1": "040C040404040E00", "2": "0E11010204081F00",
    "3": "1F02040201110E00", "4": "02060A121F020200", "5": "1F101E0101110E00",
    "6": "0608101E11110E00", "7": "1F01020408080800", "8": "0E11110E11110E00",
    "9": "0E11110F01020C00",
    " ": "0000000000000000", "_": "000000000000001F", ".": "00000000000C0C00",
    ",": "00000000000C0408", "-": "0000001F00000000", "(": "0204080808040200",
    ")": "0804020202040800", "/": "0001020408100000", ":": "000C0C000C0C0000",
}
GLYPH_WIDTH = 6

# DEF sections that end with END and their name
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
            "PINPROPERTIES"}
NEEDED = ("COMPONENTS", "PINS", "NETS")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)")
SOURCE = re.compile(r"\+\s*SOURCE\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")

# (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class PictureError(Exception):
    pass


# LEF

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        use = "SIGNAL"
        in_obs = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = words[1]
                        macros[macro] = {"size": None, "class": None, "pin_rects": []}
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                    continue
                entry = macros[macro]
                if key == "END":
                    if len(words) == 1:
                        in_obs = False
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == pin:
                        pin = None
                elif key == "CLASS" and pin is None:
                    entry["class"] = words[1]
                elif key == "SIZE" and pin is None and not in_obs:
                    entry["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif key == "OBS":
                    in_obs = True
                elif key == "USE" and pin is not None:
                    use = words[1]
                elif key == "RECT" and pin is not None and not in_obs and use in ("SIGNAL", "CLOCK"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    entry["pin_rects"].append(tuple(numbers[-4:]))
    return macros, sites


# DEF

def connection_part(text):
    depth = 0
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char in "+;" and depth == 0:
            return text[:index], True
    return text, False


def read_def(path):
    layout = {"unit": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": []}
    declared = {}
    closed = set()
    section = None
    buffer = []
    net = None
    net_options = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Net statements can hold megabytes of routing, so only their connections are kept.
            if section == "NETS" and (net is not None or stripped.startswith("-")):
                text = stripped
                if net is None:
                    words = stripped.split(None, 2)
                    net = (words[1], [])
                    net_options = False
                    text = words[2] if len(words) > 2 else ""
                if not net_options:
                    head, net_options = connection_part(text)
                    net[1].extend(CONNECTION.findall(head))
                if stripped.endswith(";"):
                    layout["nets"].append(net)
                    net = None
                continue

            if not buffer:
                words = stripped.split()
                if section is None and words[0] in SECTIONS:
                    section = words[0]
                    declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    continue
                if section is not None and words[0] == "END" and words[1:2] == [section]:
                    closed.add(section)
                    section = None
                    continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                read_statement(layout, section, " ".join(buffer))
                buffer = []

    for name in NEEDED:
        if name not in declared:
            raise PictureError(f"{path}: no {name} section")
        if name not in closed:
            raise PictureError(f"{path}: the {name} section is cut off (no END {name})")
    found = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["pins"]),
             "NETS": len(layout["nets"])}
    for name, count in found.items():
        if declared[name] is not None and declared[name] != count:
            raise PictureError(f"{path}: {name} declares {declared[name]} entries but holds {count}")
    if layout["unit"] is None or layout["die"] is None or not layout["rows"]:
        raise PictureError(f"{path}: no UNITS, DIEAREA or ROW statement")
    return layout


def read_statement(layout, section, text):
    words = text.split()
    if section is None:
        if words[0] == "UNITS":
            layout["unit"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", text)]
            xs, ys = numbers[0::2], numbers[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            repeat = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\S+)\s+(\S+))?", text)
            count_x, count_y, step_x, step_y = repeat.groups() if repeat else (1, 1, 0, 0)
            layout["rows"].append((words[2], float(words[3]), float(words[4]), int(count_x),
                                   int(count_y), float(step_x or 0), float(step_y or 0)))
    elif section == "COMPONENTS" and words[0] == "-":
        placement = PLACEMENT.search(text)
        source = SOURCE.search(text)
        layout["components"][words[1]] = {
            "master": words[2],
            "place": placement and (float(placement.group(2)), float(placement.group(3)),
                                    placement.group(4)),
            "source": source and source.group(1),
        }
    elif section == "PINS" and words[0] == "-":
        placement = PLACEMENT.search(text)
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        layout["pins"][words[1]] = {
            "place": placement and (float(placement.group(2)), float(placement.group(3))),
            "use": use.group(1) if use else "SIGNAL",
        }


# GEOMETRY

def placed_rect(x, y, orient, width, height, shape=None):
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * u + b * v, c * u + d * v) for u, v in ((0, 0), (width, height))]
    offset_x = min(point[0] for point in corners)
    offset_y = min(point[1] for point in corners)
    x0, y0, x1, y1 = shape if shape else (0, 0, width, height)
    points = [(a * u + b * v, c * u + d * v) for u, v in ((x0, y0), (x1, y1))]
    xs = [point[0] - offset_x + x for point in points]
    ys = [point[1] - offset_y + y for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def pin_edge(box, pin_boxes):
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for x0, y0, x1, y1 in pin_boxes:
        distances = {"south": y0 - box[1], "north": box[3] - y1, "west": x0 - box[0], "east": box[2] - x1}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if pin_boxes else None


def core_area(layout, sites, unit):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise PictureError(f"no LEF size for row site {site}")
        width, height = sites[site]
        x1 = x / unit + (count_x - 1) * step_x / unit + width
        y1 = y / unit + (count_y - 1) * step_y / unit + height
        boxes.append((x / unit, y / unit, x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# UNIT OF EVERY CELL

def classify(layout, macros):
    unit = layout["unit"]
    unit_index = {name: index for index, (name, _) in enumerate(UNITS)}
    cells = {}
    srams = []
    named = [0] * len(UNITS)
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in macros or macros[master]["size"] is None:
            raise PictureError(f"component {name}: no LEF size for master {master}")
        if component["place"] is None:
            raise PictureError(f"component {name} is not placed")
        if LEFT_OUT.match(master):
            continue
        x, y, orient = component["place"]
        width, height = macros[master]["size"]
        box = placed_rect(x / unit, y / unit, orient, width, height)
        if macros[master]["class"] == "BLOCK":
            pins = [placed_rect(x / unit, y / unit, orient, width, height, shape)
                    for shape in macros[master]["pin_rects"]]
            srams.append((name, box, pin_edge(box, pins)))
            continue
        prefix = UNIT_PREFIX.match(name)
        if SPARE_NAME.match(name):
            group = SPARE_GROUP
        elif component["source"] in ("TIMING", "DIST") or NEVER_UNIT.match(master):
            group = None
        elif prefix:
            if prefix.group(1) not in unit_index:
                raise PictureError(f"unit {prefix.group(1)} ({name}) has no colour")
            group = unit_index[prefix.group(1)]
            named[group] += 1
        elif SYNTHESIS_NAME.match(name):
            group = "pending"
        else:
            group = None
        cells[name] = [box, group]

    missing = [UNITS[index][0] for index, count in enumerate(named)
               if count == 0 and UNITS[index][0] not in OPTIONAL_UNITS]
    if missing:
        raise PictureError(f"no cell of {', '.join(missing)} found")
    return cells, srams, sum(named)


def resolve_by_nets(layout, cells):
    """Synthesis flattens the design and keeps the unit in the names of registers and a few other
    cells only. Each unnamed cell takes the unit that most of its net neighbours have, nearest
    first, so the logic between registers is coloured as the registers it feeds or is fed by."""
    neighbours = {}
    for _, connections in layout["nets"]:
        members = [instance for instance, _ in connections if instance in cells]
        if len(members) > VOTE_FANOUT:
            continue
        for member in members:
            if cells[member][1] == "pending":
                neighbours.setdefault(member, []).extend(other for other in members if other != member)

    pending = {name for name, cell in cells.items() if cell[1] == "pending"}
    candidates = set(pending)
    while candidates:
        decided = {}
        for name in candidates:
            votes = {}
            for other in neighbours.get(name, ()):
                group = cells[other][1]
                if isinstance(group, int) and group != SPARE_GROUP:
                    votes[group] = votes.get(group, 0) + 1
            if votes:
                decided[name] = max(votes, key=lambda group: (votes[group], -group))
        for name, group in decided.items():
            cells[name][1] = group
        pending -= decided.keys()
        candidates = {other for name in decided for other in neighbours.get(name, ()) if other in pending}
    for name in pending:
        cells[name][1] = None
    return len(pending)


# CANVAS

class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.palette = [colour]
        self.inks = {colour: 0}
        self.pixels = bytearray(width * height)

    def ink(self, colour):
        if colour not in self.inks:
            if len(self.palette) == 256:
                raise PictureError("more than 256 colours")
            self.inks[colour] = len(self.palette)
            self.palette.append(colour)
        return self.inks[colour]

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0:
            return
        run = bytes([self.ink(colour)]) * (x1 - x0)
        for y in range(y0, y1):
            self.pixels[y * self.width + x0:y * self.width + x1] = run

    def point(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = self.ink(colour)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.point(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def ring(self, x, y, radius, colour):
        for step in range(64):
            angle = 2 * math.pi * step / 64
            self.point(round(x + radius * math.cos(angle)), round(y + radius * math.sin(angle)), colour)

    def text(self, x, y, string, colour):
        for position, char in enumerate(string):
            if char not in FONT:
                raise PictureError(f"no glyph for '{char}' in '{string}'")
            rows = bytes.fromhex(FONT[char])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.point(x + position * GLYPH_WIDTH + column, y + row, colour)

    def png(self):
        raw = b"".join(b"\x00" + self.pixels[y * self.width:(y + 1) * self.width]
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in self.palette)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# PICTURE

def box_sum(values, width, height, box):
    """Sum of each pixel's 3 x 3 neighbourhood within box, so that the gaps between rows and the
    spaces left in a row do not stripe the regions."""
    x0, y0, x1, y1 = box
    across = array.array("f", bytes(len(values) * 4))
    for row in range(y0, y1):
        base = row * width
        for column in range(x0 + 1, x1 - 1):
            index = base + column
            across[index] = values[index - 1] + values[index] + values[index + 1]
    result = array.array("f", bytes(len(values) * 4))
    for row in range(y0 + 1, y1 - 1):
        base = row * width
        for column in range(x0, x1):
            index = base + column
            result[index] = across[index - width] + across[index] + across[index + width]
    return result



def draw(layout, sites, cells, srams, width):
    unit = layout["unit"]
    die = [value / unit for value in layout["die"]]
    core = core_area(layout, sites, unit)
    scale = (width - 2 * MARGIN) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    legend_top = MARGIN + die_height + TICK + 8
    legend_rows = math.ceil((len(UNITS) + 3) / LEGEND_COLUMNS) + math.ceil(len(PIN_GROUPS) / LEGEND_COLUMNS)
    height = legend_top + (legend_rows + 1) * LEGEND_ROW + MARGIN
    canvas = Canvas(width, height, BACKGROUND)

    def to_pixel(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

    def pixel_box(box):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        return round(x0), round(y0), round(x1), round(y1)

    # die and core
    die_box = pixel_box(die)
    core_box = pixel_box(core)
    canvas.fill(*die_box, DIE_FILL)
    canvas.fill(*core_box, CORE_FILL)

    # standard cells by area in each pixel
    groups = len(UNITS) + 2
    area = array.array("f", bytes(4 * groups * width * height))
    for box, group in cells.values():
        layer = (len(UNITS) if group is None else group) * width * height
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        for row in range(int(y0), min(math.ceil(y1), height)):
            cover_y = min(y1, row + 1) - max(y0, row)
            base = layer + row * width
            for column in range(int(x0), min(math.ceil(x1), width)):
                area[base + column] += cover_y * (min(x1, column + 1) - max(x0, column))
    colours = [colour for _, colour in UNITS] + [NO_UNIT, SPARE]
    plane = width * height
    smoothed = [box_sum(area[group * plane:(group + 1) * plane], width, height, core_box)
                for group in range(groups)]
    for row in range(core_box[1], core_box[3]):
        for column in range(core_box[0], core_box[2]):
            index = row * width + column
            shares = [values[index] for values in smoothed]
            if sum(shares) >= MIN_COVER * 9:
                canvas.point(column, row, colours[shares.index(max(shares))])

    # SRAMS
    for number, (name, box, edge) in enumerate(sorted(srams)):
        x0, y0, x1, y1 = pixel_box(box)
        canvas.fill(x0, y0, x1, y1, MACRO_FILL)
        strip = {"south": (x0, y1 - 3, x1, y1), "north": (x0, y0, x1, y0 + 3),
                 "west": (x0, y0, x0 + 3, y1), "east": (x1 - 3, y0, x1, y1)}.get(edge)
        if strip:
            canvas.fill(*strip, MACRO_PIN_EDGE)
        canvas.frame(x0, y0, x1, y1, OUTLINE)
        label = "SRAM" if len(srams) == 1 else f"SRAM {number}"
        canvas.text((x0 + x1 - len(label) * GLYPH_WIDTH) // 2, (y0 + y1) // 2 - 4, label, TEXT)

    canvas.frame(*core_box, CORE_OUTLINE)
    canvas.frame(*die_box, OUTLINE)

    # pins by edge
    patterns = [re.compile(rf"({pattern})(\[\d+\])?$") for _, pattern, _ in PIN_GROUPS]
    clock_pixel = None
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        matches = [index for index, pattern in enumerate(patterns) if pattern.match(name)]
        if not matches:
            raise PictureError(f"pin {name} belongs to no pin group")
        if pin["place"] is None:
            raise PictureError(f"pin {name} is not placed")
        x, y = (value / unit for value in pin["place"])
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        edge = min(distances, key=distances.get)
        px, py = (round(value) for value in to_pixel(x, y))
        length = CLOCK_TICK if name == CLOCK_PIN else TICK
        colour = PIN_GROUPS[matches[0]][2]
        if edge == "south":
            canvas.fill(px, die_box[3], px + 1, die_box[3] + length, colour)
        elif edge == "north":
            canvas.fill(px, die_box[1] - length, px + 1, die_box[1], colour)
        elif edge == "west":
            canvas.fill(die_box[0] - length, py, die_box[0], py + 1, colour)
        else:
            canvas.fill(die_box[2], py, die_box[2] + length, py + 1, colour)
        if name == CLOCK_PIN:
            clock_pixel = (px, py)

    # clock root
    # Before the clock tree is built the pin drives every register, and only the pin is marked.
    loads = [instance for net, connections in layout["nets"]
             if ("PIN", CLOCK_PIN) in connections
             for instance, _ in connections if instance != "PIN"]
    if clock_pixel is None or not loads:
        raise PictureError(f"no {CLOCK_PIN} pin or no cell on its net")
    if len(loads) == 1:
        if loads[0] not in cells:
            raise PictureError(f"{CLOCK_PIN} drives {loads[0]}, which is not a placed standard cell")
        box = cells[loads[0]][0]
        rx, ry = (round(value) for value in to_pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        canvas.line(clock_pixel[0], clock_pixel[1], rx, ry, OUTLINE)
        canvas.fill(rx - 1, ry - 1, rx + 2, ry + 2, OUTLINE)
        canvas.ring(rx, ry, 5, OUTLINE)
    else:
        print(f"layout picture: {CLOCK_PIN} drives {len(loads)} cells, so no clock tree is marked")

    # legend
    column_width = (width - 2 * MARGIN) // LEGEND_COLUMNS
    entries = [("cell", colour, name) for name, colour in UNITS]
    entries += [("cell", NO_UNIT, "tree, repair, tie"), ("macro", MACRO_FILL, "SRAM, pin side"),
                ("root", OUTLINE, f"{CLOCK_PIN} root buffer")]
    if any(group == SPARE_GROUP for _, group in cells.values()):
        entries.append(("cell", SPARE, "spare cells"))
    slots = math.ceil(len(entries) / LEGEND_COLUMNS) * LEGEND_COLUMNS
    entries += [None] * (slots - len(entries))
    entries += [("pin", colour, label) for label, _, colour in PIN_GROUPS]
    for slot, entry in enumerate(entries):
        if entry is None:
            continue
        kind, colour, label = entry
        x = MARGIN + (slot % LEGEND_COLUMNS) * column_width
        y = legend_top + (slot // LEGEND_COLUMNS) * LEGEND_ROW
        if kind == "cell":
            canvas.fill(x, y, x + 8, y + 8, colour)
        elif kind == "macro":
            canvas.fill(x, y, x + 8, y + 8, colour)
            canvas.fill(x, y + 6, x + 8, y + 8, MACRO_PIN_EDGE)
            canvas.frame(x, y, x + 8, y + 8, OUTLINE)
        elif kind == "root":
            canvas.fill(x + 3, y + 3, x + 6, y + 6, colour)
            canvas.ring(x + 4, y + 4, 4, colour)
        else:
            canvas.fill(x + 3, y - 1, x + 5, y + 9, colour)
        canvas.text(x + 12, y, label, TEXT)
    note = (f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
            f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
    canvas.text(MARGIN, legend_top + (slots // LEGEND_COLUMNS + 2) * LEGEND_ROW, note, TEXT)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=560)
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        cells, srams, named = classify(layout, macros)
        unresolved = resolve_by_nets(layout, cells)
        canvas = draw(layout, sites, cells, srams, args.width)
    except (PictureError, OSError) as error:
        sys.exit(f"layout picture: {error}")

    image = canvas.png()
    temporary = args.out + ".new"
    with open(temporary, "wb") as stream:
        stream.write(image)
    os.replace(temporary, args.out)
    without = sum(1 for _, group in cells.values() if group is None)
    spares = sum(1 for _, group in cells.values() if group == SPARE_GROUP)
    print(f"layout picture: {len(cells)} cells and {len(srams)} macro{'' if len(srams) == 1 else 's'}, "
          f"{named} named by unit, "
          f"{len(cells) - named - without - spares} by their nets, {spares} spare, {without} without unit "
          f"({unresolved} unnamed cells reach no unit)")
    print(f"layout picture: wrote {args.out}, {canvas.width} x {canvas.height} px, {len(image)} bytes")


if __name__ == "__main__":
    main()
