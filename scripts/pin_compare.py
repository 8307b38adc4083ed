#!/usr/bin/env python3
import argparse
import os
import sys

TOLERANCE = 0.001  # um, one database unit at 1000 per micron
EDGES = ("south", "west", "north", "east")
SUPPLY_USES = {"POWER", "GROUND"}
STRAP_LAYER = "TopMetal1"
LISTED_DIFFERENCES = 40

# DEF sections that end with END and their name
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
            "PINPROPERTIES", "SLOTS"}

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TAPOFF", "ANALOG", "SCAN", "RESET"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPE_OPTIONS = {"MASK", "SPACING", "DESIGNRULEWIDTH"}

# (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


# READING

def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise DefError(f"{where}: '{word}' is not a number") from None


class Tokens:
    def __init__(self, text, where):
        self.words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        self.position = 0
        self.where = where

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, what="a word"):
        word = self.peek()
        if word is None or word == ";":
            raise DefError(f"{self.where}: statement ends where {what} was expected")
        self.position += 1
        return word

    def expect(self, word):
        found = self.take(f"'{word}'")
        if found != word:
            raise DefError(f"{self.where}: '{word}' expected, found '{found}'")

    def point(self):
        self.expect("(")
        x = number(self.take("a coordinate"), self.where)
        y = number(self.take("a coordinate"), self.where)
        self.expect(")")
        return x, y

    def at_option_end(self):
        return self.peek() in ("+", ";", None)


def read_pin(text, where):
    tokens = Tokens(text, where)
    tokens.expect("-")
    pin = {"name": tokens.take("a pin name"), "where": where, "net": None, "special": False,
           "direction": None, "use": "SIGNAL", "ports": []}
    port = None

    def current_port():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    while tokens.peek() != ";":
        if tokens.peek() is None:
            raise DefError(f"{where}: pin {pin['name']} has no closing ';'")
        tokens.expect("+")
        key = tokens.take("a keyword")
        if key == "NET":
            pin["net"] = tokens.take("a net name")
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = tokens.take("a direction")
            if pin["direction"] not in DIRECTIONS:
                raise DefError(f"{where}: unknown direction {pin['direction']}")
        elif key == "USE":
            pin["use"] = tokens.take("a use")
            if pin["use"] not in USES:
                raise DefError(f"{where}: unknown use {pin['use']}")
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            word = tokens.take(f"the value of {key}")
            while word.startswith('"') and not (len(word) > 1 and word.endswith('"')):
                word = tokens.take("the end of a quoted string")
        elif key.startswith("ANTENNA"):
            while not tokens.at_option_end():
                tokens.take()
        elif key == "PORT":
            port = None
            current_port()
        elif key in ("LAYER", "POLYGON"):
            layer = tokens.take("a layer name")
            while tokens.peek() in SHAPE_OPTIONS:
                tokens.take()
                number(tokens.take("an option value"), where)
            if key == "LAYER":
                first, second = tokens.point(), tokens.point()
                points = [first, second]
            else:
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point())
                if len(points) < 3:
                    raise DefError(f"{where}: polygon of pin {pin['name']} has {len(points)} points")
            current_port()["shapes"].append((layer, points))
        elif key == "VIA":
            tokens.take("a via name")
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take("a mask number")
            tokens.point()
        elif key in PLACEMENTS:
            x, y = tokens.point()
            orient = tokens.take("an orientation")
            if orient not in ORIENTATIONS:
                raise DefError(f"{where}: unknown orientation {orient}")
            if current_port()["place"] is not None:
                raise DefError(f"{where}: pin {pin['name']} is placed twice in one port")
            port["place"] = (x, y, orient)
        else:
            raise DefError(f"{where}: unknown keyword '{key}' in pin {pin['name']}")
    if tokens.position != len(tokens.words) - 1:
        raise DefError(f"{where}: text after the ';' of pin {pin['name']}")
    return pin


def read_rows(text, where, rows):
    tokens = Tokens(text, where)
    tokens.expect("ROW")
    tokens.take("a row name")
    tokens.take("a site name")
    x = number(tokens.take("a coordinate"), where)
    y = number(tokens.take("a coordinate"), where)
    tokens.take("an orientation")
    count_x = count_y = 1
    step_x = step_y = 0.0
    if tokens.peek() == "DO":
        tokens.take()
        count_x = int(number(tokens.take("a count"), where))
        tokens.expect("BY")
        count_y = int(number(tokens.take("a count"), where))
        if tokens.peek() == "STEP":
            tokens.take()
            step_x = number(tokens.take("a step"), where)
            step_y = number(tokens.take("a step"), where)
    rows.append((x, y, count_x, count_y, step_x, step_y))


def read_def(path):
    layout = {"path": path, "unit": None, "die": None, "rows": [], "pins": {}, "declared": None}
    section = None
    statement = []
    start = 0
    pins_closed = False
    with open(path) as stream:
        for number_of_line, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            where = f"{path}:{number_of_line}"

            # Nothing after the PINS section is needed.
            if section == "PINS":
                if not statement:
                    words = stripped.split()
                    if words[:2] == ["END", "PINS"] and len(words) == 2:
                        pins_closed = True
                        break
                    if words[0] != "-":
                        raise DefError(f"{where}: cannot read '{stripped}' in the PINS section")
                    start = number_of_line
                elif stripped.startswith("-"):
                    raise DefError(f"{path}:{start}: pin statement has no closing ';'")
                statement.append(stripped)
                if stripped.endswith(";"):
                    pin = read_pin(" ".join(statement), f"{path}:{start}")
                    if pin["name"] in layout["pins"]:
                        raise DefError(f"{path}:{start}: pin {pin['name']} is listed twice")
                    layout["pins"][pin["name"]] = pin
                    statement = []
                continue

            if section is not None:
                if stripped.split()[:2] == ["END", section]:
                    section = None
                continue

            if not statement:
                start = number_of_line
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] in SECTIONS:
                section = words[0]
                if section == "PINS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise DefError(f"{where}: cannot read '{text}'")
                    layout["declared"] = int(words[1])
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise DefError(f"{where}: cannot read '{text}'")
                layout["unit"] = number(words[3], where)
            elif words[0] == "DIEAREA":
                tokens = Tokens(text, where)
                tokens.expect("DIEAREA")
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point())
                if len(points) < 2:
                    raise DefError(f"{where}: DIEAREA has {len(points)} points")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                read_rows(text, f"{path}:{start}", layout["rows"])

    if statement and section == "PINS":
        raise DefError(f"{path}:{start}: pin statement has no closing ';'")
    if layout["unit"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if layout["die"] is None:
        raise DefError(f"{path}: no DIEAREA statement")
    if layout["declared"] is None:
        raise DefError(f"{path}: no PINS section")
    if not pins_closed:
        raise DefError(f"{path}: the PINS section is cut off (no END PINS)")
    if layout["declared"] != len(layout["pins"]):
        raise DefError(f"{path}: PINS declares {layout['declared']} pins but holds {len(layout['pins'])}")
    return layout


# GEOMETRY

def placed_box(points, place, unit):
    a, b, c, d = ORIENTATIONS[place[2]]
    xs = [(a * x + b * y + place[0]) / unit for x, y in points]
    ys = [(c * x + d * y + place[1]) / unit for x, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def core_box(layout):
    # The site width is taken as the row step, which holds for rows written by the floorplan.
    rows = layout["rows"]
    unit = layout["unit"]
    if not rows or any(count_x > 1 and step_x <= 0 for _, _, count_x, _, step_x, _ in rows):
        return None
    heights = sorted({y for _, y, _, _, _, _ in rows})
    gaps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    gaps += [step_y for _, _, _, count_y, _, step_y in rows if count_y > 1 and step_y > 0]
    if not gaps:
        return None
    row_height = min(gaps)
    x0 = min(x for x, *_ in rows)
    y0 = min(y for _, y, *_ in rows)
    x1 = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
    y1 = max(y + (count_y - 1) * step_y for _, y, _, count_y, _, step_y in rows) + row_height
    if x1 <= x0:
        return None
    return x0 / unit, y0 / unit, x1 / unit, y1 / unit


def signal_pins(layout):
    unit = layout["unit"]
    x0, y0, x1, y1 = (value / unit for value in layout["die"])
    result = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["ports"] or any(port["place"] is None for port in pin["ports"]):
            raise DefError(f"{pin['where']}: pin {name} has no placement")
        if len(pin["ports"]) != 1:
            raise DefError(f"{pin['where']}: signal pin {name} has {len(pin['ports'])} ports, one expected")
        port = pin["ports"][0]
        if not port["shapes"]:
            raise DefError(f"{pin['where']}: pin {name} has no LAYER shape")
        place = port["place"]
        x, y = place[0] / unit, place[1] / unit
        distances = {"south": y - y0, "west": x - x0, "north": y1 - y, "east": x1 - x}
        edge = min(EDGES, key=lambda side: distances[side])
        shapes = []
        for layer, points in port["shapes"]:
            box = placed_box(points, place, 1.0)
            shapes.append((layer, (box[2] - box[0]) / unit, (box[3] - box[1]) / unit))
        result[name] = {
            "layer": "+".join(sorted({layer for layer, _, _ in shapes})),
            "edge": edge,
            "offset": x - x0 if edge in ("south", "north") else y - y0,
            "inset": distances[edge],
            "shapes": sorted(shapes),
        }
    return result


def supply_straps(layout, pin):
    # Each strap is written as several rectangles (its length and two end caps), so they are
    # grouped by their x span. Returns (centre, low end, high end, width) of each vertical strap.
    unit = layout["unit"]
    spans = {}
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"{pin['where']}: a port of supply pin {pin['name']} has no placement")
        for layer, points in port["shapes"]:
            if layer != STRAP_LAYER:
                continue
            x0, y0, x1, y1 = placed_box(points, port["place"], unit)
            key = (round(x0 * unit), round(x1 * unit))
            low, high = spans.get(key, (y0, y1))
            spans[key] = (min(low, y0), max(high, y1))
    straps = []
    for (x0, x1), (low, high) in spans.items():
        if high - low > 2 * (x1 - x0) / unit:
            straps.append(((x0 + x1) / 2 / unit, low, high, (x1 - x0) / unit))
    return sorted(straps)


# COMPARISON

def close(first, second):
    return abs(first - second) <= TOLERANCE + 1e-9


def compare(reference, layout):
    rows = []
    for name in sorted(set(reference) | set(layout)):
        old = reference.get(name)
        new = layout.get(name)
        if new is None:
            rows.append((name, old["layer"], old["edge"], old["offset"], None, None, "missing in layout"))
            continue
        if old is None:
            rows.append((name, new["layer"], new["edge"], None, new["offset"], None, "only in layout"))
            continue
        faults = []
        if old["layer"] != new["layer"]:
            faults.append("layer")
        if old["edge"] != new["edge"]:
            faults.append("edge")
        if not close(old["offset"], new["offset"]):
            faults.append("moved")
        if not close(old["inset"], new["inset"]):
            faults.append("inset")
        if len(old["shapes"]) != len(new["shapes"]) or any(
                first[0] != second[0] or not close(first[1], second[1]) or not close(first[2], second[2])
                for first, second in zip(old["shapes"], new["shapes"])):
            faults.append("shape")
        layer = old["layer"] if old["layer"] == new["layer"] else f"{old['layer']}>{new['layer']}"
        edge = old["edge"] if old["edge"] == new["edge"] else f"{old['edge']}>{new['edge']}"
        rows.append((name, layer, edge, old["offset"], new["offset"], new["offset"] - old["offset"],
                     ",".join(faults) or "same"))
    order = {edge: index for index, edge in enumerate(EDGES)}
    rows.sort(key=lambda row: (row[6] != "same" and row[3] is None,
                               order.get(row[2].split(">")[0], len(EDGES)),
                               row[3] if row[3] is not None else row[4], row[0]))
    return rows


def write_table(path, rows):
    def figure(value):
        return "" if value is None else f"{value:.3f}"

    temporary = path + ".new"
    with open(temporary, "w") as table:
        table.write("name\tlayer\tedge\treference_offset_um\tlayout_offset_um\tdifference_um\tverdict\n")
        for name, layer, edge, old, new, difference, verdict in rows:
            table.write(f"{name}\t{layer}\t{edge}\t{figure(old)}\t{figure(new)}\t{figure(difference)}\t{verdict}\n")
    os.replace(temporary, path)


# SUMMARY

def edge_lines(pins):
    lines = {}
    for edge in EDGES:
        members = [pin for pin in pins.values() if pin["edge"] == edge]
        if not members:
            lines[edge] = "no pins"
            continue
        layers = {}
        for pin in members:
            layers[pin["layer"]] = layers.get(pin["layer"], 0) + 1
        offsets = [pin["offset"] for pin in members]
        kinds = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        lines[edge] = f"{len(members)} pins ({kinds}), offsets {min(offsets):.3f} to {max(offsets):.3f} um"
    return lines


def strap_line(layout, pin, core):
    unit = layout["unit"]
    die = [value / unit for value in layout["die"]]
    straps = supply_straps(layout, pin)
    if not straps:
        return f"no {STRAP_LAYER} straps"
    centres = [strap[0] for strap in straps]
    text = f"{len(straps)} {STRAP_LAYER} straps"
    if len(straps) > 1:
        pitches = [second - first for first, second in zip(centres, centres[1:])]
        if close(min(pitches), max(pitches)):
            text += f" at a pitch of {pitches[0]:.3f} um"
        else:
            text += f" at pitches of {min(pitches):.3f} to {max(pitches):.3f} um (irregular)"
    widths = sorted({round(strap[3], 3) for strap in straps})
    low = min(strap[1] for strap in straps)
    high = max(strap[2] for strap in straps)
    text += (f", {'/'.join(f'{width:.3f}' for width in widths)} um wide, centres at x {centres[0]:.3f} to "
             f"{centres[-1]:.3f} um, running y {low:.3f} to {high:.3f} um")
    for side, die_gap, core_gap in (("west", centres[0] - die[0], core and centres[0] - core[0]),
                                    ("east", die[2] - centres[-1], core and core[2] - centres[-1])):
        text += f"; {side} strap {die_gap:.3f} um from the die edge"
        text += f" and {core_gap:.3f} um from the core edge" if core else " (no core rows)"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--table", help="TSV of every signal pin")
    args = parser.parse_args()

    try:
        old = read_def(args.reference)
        new = read_def(args.layout)
        old_pins = signal_pins(old)
        new_pins = signal_pins(new)
        old_supply = {name: pin for name, pin in old["pins"].items() if pin["use"] in SUPPLY_USES}
        new_supply = {name: pin for name, pin in new["pins"].items() if pin["use"] in SUPPLY_USES}
        rows = compare(old_pins, new_pins)
        new_core = core_box(new)
        straps = {name: strap_line(new, new_supply[name], new_core) for name in sorted(new_supply)}
        old_straps = {name: len(supply_straps(old, pin)) for name, pin in old_supply.items()}
        if args.table:
            write_table(args.table, rows)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"pin compare: error: {error}")
        print(f"pin compare: FAIL no comparison of {args.layout} with {args.reference}")
        sys.exit(1)

    # outlines
    for label, layout, pins, supply in (("reference", old, old_pins, old_supply),
                                        ("layout", new, new_pins, new_supply)):
        x0, y0, x1, y1 = (value / layout["unit"] for value in layout["die"])
        print(f"pin compare: {label} {layout['path']}: die {x1 - x0:.2f} x {y1 - y0:.2f} um, "
              f"{len(pins)} signal pins, {len(supply)} supply pins")

    # edges
    old_lines = edge_lines(old_pins)
    new_lines = edge_lines(new_pins)
    for edge in EDGES:
        same = "reference the same" if old_lines[edge] == new_lines[edge] else f"reference {old_lines[edge]}"
        print(f"pin compare: {edge:5} {new_lines[edge]}; {same}")

    # supply
    for name, text in straps.items():
        print(f"pin compare: supply {name} ({new_supply[name]['use'].lower()}): {text}; "
              f"reference {old_straps.get(name, 0)} straps")
    supply_faults = []
    for name in sorted(set(old_supply) ^ set(new_supply)):
        where = "layout" if name in old_supply else "reference"
        in_other = name in (new_pins if name in old_supply else old_pins)
        supply_faults.append(f"supply pin {name} is {'a signal pin' if in_other else 'missing'} in the {where}")
    for name in sorted(set(old_supply) & set(new_supply)):
        if old_supply[name]["use"] != new_supply[name]["use"] or old_supply[name]["net"] != new_supply[name]["net"]:
            supply_faults.append(f"supply pin {name} changes net or use")
        if straps[name].startswith("no "):
            supply_faults.append(f"supply pin {name} has no {STRAP_LAYER} strap in the layout")

    # differences
    faults = [row for row in rows if row[6] != "same"]
    print(f"pin compare: {len(faults) + len(supply_faults)} differences")
    for name, layer, edge, offset_old, offset_new, difference, verdict in faults[:LISTED_DIFFERENCES]:
        if offset_old is None or offset_new is None:
            print(f"pin compare:   {name} ({layer}, {edge}): {verdict}")
        else:
            print(f"pin compare:   {name} ({layer}, {edge}): {verdict}, offset {offset_old:.3f} in the "
                  f"reference and {offset_new:.3f} in the layout ({difference:+.3f} um)")
    if len(faults) > LISTED_DIFFERENCES:
        print(f"pin compare:   and {len(faults) - LISTED_DIFFERENCES} more in the table")
    for text in supply_faults:
        print(f"pin compare:   {text}")
    if args.table:
        print(f"pin compare: wrote {args.table}")

    if faults or supply_faults:
        kinds = {}
        for row in faults:
            for kind in row[6].split(","):
                kinds[kind] = kinds.get(kind, 0) + 1
        if supply_faults:
            kinds["supply"] = len(supply_faults)
        detail = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"pin compare: FAIL {len(faults) + len(supply_faults)} differences against "
              f"{args.reference} ({detail})")
        sys.exit(1)
    print(f"pin compare: PASS {len(new_pins)} signal pins keep their name, layer, edge, offset and shape, "
          f"{len(new_supply)} supply pins present")


if __name__ == "__main__":
    main()
