#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# PIN EDGES
# Sides of the block as the specification places its pins, in the order they are matched.
EDGES = [
    ("clk_dsp", "south"),
    ("afe_adc_data[[]*", "south"),
    ("afe_phase_code[[]*", "south"),
    ("tx_copy[[]*", "north"),
    ("apb_*", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("rst_dsp_n", "north"),
    ("scan_*", "north"),
    ("rs_symbol[[]*", "east"),
    ("rs_valid", "east"),
    ("rs_frame_start", "east"),
]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHIP_LAYER = "TopMetal2"

# Statements that carry nothing this check needs.
IGNORED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|SYMMETRY|SITE|SHAPE|"
                     r"ANTENNA\w+|CLASS CORE|PROPERTY)\b")


class LefError(Exception):
    pass


def parse(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    in_units = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            where = f"{path}:{number}"
            words = text.rstrip(";").split()
            keyword = words[0]
            if in_units:
                if text == "END UNITS":
                    in_units = False
                elif keyword != "DATABASE":
                    raise LefError(f"{where}: unparsed line '{text}'")
                continue
            if keyword == "UNITS":
                in_units = True
            elif keyword == "MACRO":
                if macro:
                    raise LefError(f"{where}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "CLASS" and pin is None and not in_obs:
                if words[1:] != ["BLOCK"]:
                    raise LefError(f"{where}: class {' '.join(words[1:])}, not BLOCK")
            elif keyword == "ORIGIN":
                if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise LefError(f"{where}: origin {words[1]} {words[2]}")
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: unparsed line '{text}'")
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "PORT" and pin is not None:
                layer = None
            elif keyword == "OBS":
                in_obs = True
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{where}: unparsed line '{text}'")
                box = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise LefError(f"{where}: a shape outside any pin or obstruction")
            elif keyword in ("POLYGON", "VIA"):
                raise LefError(f"{where}: {keyword} shapes are not read by this check")
            elif keyword == "END":
                name = words[1] if len(words) > 1 else None
                if pin is not None and name == pin["name"]:
                    pin = None
                elif in_obs and name is None:
                    in_obs = False
                elif name in (macro, "LIBRARY") or (name is None and pin is not None):
                    pass
                else:
                    raise LefError(f"{where}: unparsed line '{text}'")
            elif IGNORED.match(text):
                pass
            else:
                raise LefError(f"{where}: unparsed line '{text}'")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def sides(box, size, slack=0.005):
    x0, y0, x1, y1 = box
    width, height = size
    found = []
    if y0 <= slack:
        found.append("south")
    if y1 >= height - slack:
        found.append("north")
    if x0 <= slack:
        found.append("west")
    if x1 >= width - slack:
        found.append("east")
    return found


def expected_edge(name):
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the block's abstract against its floorplan.")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        macro, size, pins, obstructions = parse(args.lef)
    except (OSError, ValueError, IndexError, LefError) as error:
        print(f"lef check: FAIL, {error}")
        return 1

    failures = []
    print(f"lef check: {args.lef}, macro {macro}, outline {size[0]:.2f} x {size[1]:.2f} um")

    # SIGNAL PINS
    rows = {}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        edge = expected_edge(name)
        if edge is None:
            failures.append(f"pin {name} has no edge in the specification")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        touched = set()
        for _, box in pin["shapes"]:
            touched.update(sides(box, size))
        if edge not in touched:
            failures.append(f"pin {name} lies on {', '.join(sorted(touched)) or 'no edge'}, not {edge}")
        if not layers <= SIGNAL_LAYERS:
            failures.append(f"pin {name} uses {', '.join(sorted(layers - SIGNAL_LAYERS))}")
        row = rows.setdefault(min(touched) if len(touched) == 1 else "other", {"pins": 0, "layers": set()})
        row["pins"] += 1
        row["layers"] |= layers
    for pattern, edge in EDGES:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in pins):
            failures.append(f"no pin matches {pattern}")
    print(f"{'edge':<8} {'pins':>5}  layers")
    for edge in ("south", "north", "east", "west", "other"):
        row = rows.get(edge, {"pins": 0, "layers": set()})
        print(f"{edge:<8} {row['pins']:>5}  {', '.join(sorted(row['layers'])) or '-'}")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use:
            failures.append(f"pin {name} has USE {pin['use']}, not {use}")
        if layers != {SUPPLY_LAYER}:
            failures.append(f"pin {name} uses {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
        stripes = [box for layer, box in pin["shapes"]
                   if layer == SUPPLY_LAYER and box[3] - box[1] >= 0.9 * size[1]]
        print(f"supply {name}: {len(pin['shapes'])} shapes on {', '.join(sorted(layers)) or '-'}, "
              f"{len(stripes)} full-height stripes")

    # OBSTRUCTIONS
    area = size[0] * size[1]
    for layer, boxes in sorted(obstructions.items()):
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        print(f"obstruction {layer}: {len(boxes)} rectangles, {100 * covered / area:.0f}% of the outline")
    if not obstructions:
        failures.append("no obstruction")
    for pin in pins.values():
        if any(layer == CHIP_LAYER for layer, _ in pin["shapes"]):
            failures.append(f"pin {pin['name']} uses {CHIP_LAYER}, which belongs to the chip")
    if CHIP_LAYER in obstructions:
        failures.append(f"obstructions on {CHIP_LAYER}, which belongs to the chip")

    for failure in failures:
        print(f"lef check: {failure}")
    if failures:
        print(f"lef check: FAIL, {len(failures)} faults")
        return 1
    print(f"lef check: PASS, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
