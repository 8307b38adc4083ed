#!/usr/bin/env python3
import argparse
import math
import os
import re
import struct
import sys
import zlib

SRAM_NAME = re.compile(r"RM_IHPSG13_\w+$")
TILES = (10, 8)  # columns west to east, rows south to north
WORST_LISTED = 5

# BANDS
# usage over capacity: label, upper bound, colour
# The report also lists gcell edges whose usage is at or under the capacity it prints, so they get
# a band of their own instead of being dropped.
BANDS = [
    ("at most 100%", 1.00, (110, 160, 225)),
    ("100-110%", 1.10, (245, 215, 40)),
    ("110-125%", 1.25, (245, 140, 20)),
    ("125-150%", 1.50, (210, 30, 30)),
    ("above 150%", math.inf, (100, 0, 110)),
]

# DRAWING
BACKGROUND = (255, 255, 255)
DIE_FILL = (236, 236, 236)
OUTLINE = (40, 40, 40)
MACRO_FILL = (196, 206, 222)
MACRO_EDGE = (90, 100, 125)
TILE_LINE = (175, 175, 175)
TEXT = (30, 30, 30)
MARGIN = 12
FONT_SCALE = 2
SWATCH = 12

# A 3 x 5 font, one octal digit a row from the top, the left column in bit 2.
FONT = {
    "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647", "F": "74644",
    "G": "34553", "H": "55755", "I": "72227", "J": "11152", "K": "55655", "L": "44447",
    "M": "57755", "N": "65555", "O": "25552", "P": "75744", "Q": "25563", "R": "65655",
    "S": "34216", "T": "72222", "U": "55557", "V": "55552", "W": "55775", "X": "55255",
    "Y": "55222", "Z": "71247",
    "0": "75557", "1": "26227", "2": "61247", "3": "61616", "4": "55711", "5": "74616",
    "6": "34757", "7": "71122", "8": "75757", "9": "75716",
    " ": "00000", "-": "00700", ".": "00002", ",": "00024", "%": "51245", ">": "42124",
    "<": "12421", "/": "11244", ":": "02020", "(": "24442", ")": "42224", "_": "00007",
    "=": "07070", "+": "02720", "?": "61202",
}

TYPE = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:(\s.*)?$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(-?\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)")
SWAPPED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "S", "FN", "FS"}


class MapError(Exception):
    pass


# REPORT

def read_report(path):
    entries = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            where = f"{path}:{number}"
            kind = TYPE.match(text)
            if kind:
                if entry is not None:
                    raise MapError(f"{where}: the entry above has no bbox line")
                entry = {"direction": kind.group(1).lower(), "line": number}
                continue
            if entry is None:
                raise MapError(f"{where}: cannot read '{text[:80]}' outside an entry")
            if SOURCES.match(text):
                continue
            comment = COMMENT.match(text)
            if comment:
                if "usage" in entry:
                    raise MapError(f"{where}: second comment line in one entry")
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in comment.groups())
                continue
            box = BOX.match(text)
            if box:
                if "usage" not in entry:
                    raise MapError(f"{where}: bbox line before the comment line")
                x0, y0, x1, y1 = (float(value) for value in box.groups()[:4])
                if x1 <= x0 or y1 <= y0:
                    raise MapError(f"{where}: empty bbox")
                entry["box"] = (x0, y0, x1, y1)
                entries.append(entry)
                entry = None
                continue
            raise MapError(f"{where}: cannot read '{text[:80]}'")
    if entry is not None:
        raise MapError(f"{path}: the last entry has no bbox line")
    return entries


def ratio(entry):
    if entry["capacity"] == 0:
        return math.inf if entry["usage"] > 0 else 0.0
    return entry["usage"] / entry["capacity"]


def band(value):
    return next(index for index, (_, limit, _) in enumerate(BANDS) if value <= limit + 1e-9)


# one record per gcell, with the worst entry of each direction
def gcells_of(entries):
    gcells = {}
    for entry in entries:
        key = tuple(round(value, 4) for value in entry["box"])
        record = gcells.setdefault(key, {"box": entry["box"], "horizontal": None, "vertical": None})
        held = record[entry["direction"]]
        if held is None or (ratio(entry), entry["usage"]) > (ratio(held), held["usage"]):
            record[entry["direction"]] = entry
    for record in gcells.values():
        present = [entry for entry in (record["horizontal"], record["vertical"]) if entry]
        record["worst"] = max(present, key=lambda entry: (ratio(entry), entry["usage"]))
    return list(gcells.values())


# LAYOUT

def macro_size(master):
    if "PDK_ROOT" not in os.environ:
        raise MapError(f"PDK_ROOT is not set, so the LEF of {master} cannot be found")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{master}.lef")
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                inside = words[1:2] == [master]
            elif inside and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[1]), float(words[3])
    raise MapError(f"{path}: no SIZE of {master}")


def read_layout(path):
    unit = None
    die = None
    macros = []
    sizes = {}
    in_components = False
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                parts = whole.split()
                if len(parts) < 3 or parts[0] != "-":
                    raise MapError(f"{path}:{number}: cannot read component '{whole[:80]}'")
                if not SRAM_NAME.match(parts[2]):
                    continue
                placement = PLACEMENT.search(whole)
                if not placement:
                    raise MapError(f"{path}:{number}: macro {parts[1]} is not placed")
                x, y, orient = float(placement.group(1)), float(placement.group(2)), placement.group(3)
                if parts[2] not in sizes:
                    sizes[parts[2]] = macro_size(parts[2])
                if orient in UPRIGHT:
                    width, height = sizes[parts[2]]
                elif orient in SWAPPED:
                    height, width = sizes[parts[2]]
                else:
                    raise MapError(f"{path}:{number}: macro {parts[1]} has orientation {orient}")
                macros.append((parts[1], x, y, width, height, orient))
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                if len(values) < 4 or len(values) % 2:
                    raise MapError(f"{path}:{number}: cannot read '{text}'")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
    if unit is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA statement")
    die = tuple(value / unit for value in die)
    macros = [(name, x / unit, y / unit, width, height, orient) for name, x, y, width, height, orient in macros]
    return die, macros


# CANVAS

class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def dotted(self, x0, y0, x1, y1, colour):
        if x0 == x1:
            for y in range(int(y0), int(y1), 3):
                self.fill(x0, y, x0 + 1, y + 1, colour)
        else:
            for x in range(int(x0), int(x1), 3):
                self.fill(x, y0, x + 1, y0 + 1, colour)

    def text(self, x, y, string, colour):
        step = 4 * FONT_SCALE
        for position, char in enumerate(string.upper()):
            rows = FONT.get(char, FONT["?"])
            for row, digit in enumerate(rows):
                for column in range(3):
                    if int(digit, 8) & (4 >> column):
                        left = x + position * step + column * FONT_SCALE
                        top = y + row * FONT_SCALE
                        self.fill(left, top, left + FONT_SCALE, top + FONT_SCALE, colour)
        return len(string) * step

    def png(self):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def draw(die, macros, gcells, title, width):
    scale = (width - 2 * MARGIN) / (die[2] - die[0])
    line = 5 * FONT_SCALE + 6
    top = MARGIN + line
    die_height = round((die[3] - die[1]) * scale)
    legend = top + die_height + 10
    height = legend + 2 * line + MARGIN
    canvas = Canvas(width, height, BACKGROUND)

    def pixel_box(box):
        x0 = MARGIN + (box[0] - die[0]) * scale
        x1 = MARGIN + (box[2] - die[0]) * scale
        y0 = top + (die[3] - box[3]) * scale
        y1 = top + (die[3] - box[1]) * scale
        return round(x0), round(y0), max(round(x1), round(x0) + 2), max(round(y1), round(y0) + 2)

    canvas.text(MARGIN, MARGIN - 4, title, TEXT)
    die_box = pixel_box(die)
    canvas.fill(*die_box, DIE_FILL)

    # tiles of the histogram
    columns, rows = TILES
    for column in range(1, columns):
        x = round(die_box[0] + (die_box[2] - die_box[0]) * column / columns)
        canvas.dotted(x, die_box[1], x, die_box[3], TILE_LINE)
    for row in range(1, rows):
        y = round(die_box[1] + (die_box[3] - die_box[1]) * row / rows)
        canvas.dotted(die_box[0], y, die_box[2], y, TILE_LINE)

    # macros
    for _, x, y, macro_width, macro_height, _ in macros:
        box = pixel_box((x, y, x + macro_width, y + macro_height))
        canvas.fill(*box, MACRO_FILL)
        canvas.frame(*box, MACRO_EDGE)

    # gcells, the mildest first so that the worst stay on top
    for record in sorted(gcells, key=lambda record: ratio(record["worst"])):
        canvas.fill(*pixel_box(record["box"]), BANDS[band(ratio(record["worst"]))][2])
    canvas.frame(*die_box, OUTLINE)

    # legend
    x = MARGIN
    for label, _, colour in BANDS:
        canvas.fill(x, legend, x + SWATCH, legend + SWATCH, colour)
        x += SWATCH + 4
        x += canvas.text(x, legend + 1, label, TEXT) + 14
    canvas.fill(x, legend, x + SWATCH, legend + SWATCH, MACRO_FILL)
    canvas.frame(x, legend, x + SWATCH, legend + SWATCH, MACRO_EDGE)
    canvas.text(x + SWATCH + 4, legend + 1, "SRAM", TEXT)
    canvas.text(MARGIN, legend + line + 2,
                f"usage/capacity of each gcell, worse direction. die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
                f"tiles {columns} x {rows}", TEXT)
    return canvas


# SUMMARY

def percent(value):
    return "infinite" if value == math.inf else f"{100 * value:.0f}%"


def tile_of(die, box):
    columns, rows = TILES
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    column = min(columns - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * columns)))
    row = min(rows - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * rows)))
    return column, row


def summary(report, entries, gcells, die, macros):
    print(f"congestion map: {report}: {len(entries)} entries on {len(gcells)} gcells, "
          f"sum of the overflow column {sum(entry['overflow'] for entry in entries)}")
    over = [record for record in gcells if record["worst"]["usage"] > record["worst"]["capacity"]]
    directions = {}
    for direction in ("horizontal", "vertical"):
        directions[direction] = sum(1 for record in over
                                    if record[direction] and record[direction]["usage"] > record[direction]["capacity"])
    both = directions["horizontal"] + directions["vertical"] - len(over)
    print(f"congestion map: {len(over)} gcells over capacity: {directions['horizontal']} horizontal, "
          f"{directions['vertical']} vertical, {both} both; {len(gcells) - len(over)} listed at or under capacity")

    counts = [0] * len(BANDS)
    for record in gcells:
        counts[band(ratio(record["worst"]))] += 1
    print("congestion map: gcells by usage/capacity: "
          + ", ".join(f"{label} {count}" for (label, _, _), count in zip(BANDS, counts)))

    ranked = sorted(gcells, key=lambda record: (ratio(record["worst"]), record["worst"]["usage"]), reverse=True)
    for place, record in enumerate(ranked[:WORST_LISTED]):
        entry = record["worst"]
        x0, y0, x1, y1 = record["box"]
        column, row = tile_of(die, record["box"])
        print(f"congestion map: {'worst' if place == 0 else 'next'} {percent(ratio(entry))} "
              f"(usage {entry['usage']}, capacity {entry['capacity']}, {entry['direction']}) "
              f"at x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um, tile column {column + 1} row {row + 1}")

    if macros:
        west = min(x for _, x, _, _, _, _ in macros)
        south = min(y for _, _, y, _, _, _ in macros)
        east = max(x + width for _, x, _, width, _, _ in macros)
        north = max(y + height for _, _, y, _, height, _ in macros)
        orients = ", ".join(sorted({orient for *_, orient in macros}))
        print(f"congestion map: {len(macros)} SRAM{'' if len(macros) == 1 else 's'} ({orients}) within "
              f"x {west:.1f} to {east:.1f}, y {south:.1f} to {north:.1f} um")
    else:
        print("congestion map: no SRAM macro in the layout")

    # histogram
    columns, rows = TILES
    grid = [[0] * columns for _ in range(rows)]
    for record in over:
        column, row = tile_of(die, record["box"])
        grid[row][column] += 1
    tile_width = (die[2] - die[0]) / columns
    tile_height = (die[3] - die[1]) / rows
    print(f"congestion map: gcells over capacity per tile of {tile_width:.1f} x {tile_height:.1f} um, "
          f"north at the top, rows and columns from 1 at the southwest corner")
    print("congestion map:  row  y from  " + "".join(f"{column + 1:>6}" for column in range(columns)))
    for row in reversed(range(rows)):
        cells = "".join(f"{count if count else '.':>6}" for count in grid[row])
        print(f"congestion map: {row + 1:>4} {die[1] + row * tile_height:>7.1f}  {cells}")
    print("congestion map:      x from  " + "".join(f"{die[0] + column * tile_width:>6.0f}"
                                                     for column in range(columns)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        die, macros = read_layout(args.layout)
        for entry in entries:
            x0, y0, x1, y1 = entry["box"]
            if x0 < die[0] - 1 or y0 < die[1] - 1 or x1 > die[2] + 1 or y1 > die[3] + 1:
                raise MapError(f"{args.report}:{entry['line']}: gcell ({x0}, {y0}) - ({x1}, {y1}) lies outside "
                               f"the die of {args.layout}")
        gcells = gcells_of(entries)
        canvas = draw(die, macros, gcells, args.title or os.path.basename(args.report), args.width)
        image = canvas.png()
        temporary = args.out + ".new"
        with open(temporary, "wb") as stream:
            stream.write(image)
        os.replace(temporary, args.out)
    except (MapError, OSError, UnicodeDecodeError, ValueError) as error:
        sys.exit(f"congestion map: {error}")

    summary(args.report, entries, gcells, die, macros)
    print("congestion map: colour key: "
          + ", ".join(f"{label} rgb{colour}" for label, _, colour in BANDS)
          + f", SRAM rgb{MACRO_FILL}, die rgb{DIE_FILL}, dotted lines are the tiles")
    print(f"congestion map: wrote {args.out}, {canvas.width} x {canvas.height} px")


if __name__ == "__main__":
    main()
