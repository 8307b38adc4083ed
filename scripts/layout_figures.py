#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import HALO_OUTER, HALO_PIN, PHYSICAL, kit_lefs, read_def, read_lef_sizes  # noqa: E402

SPARE_PREFIX = "spare_"
SRAM_NAME = re.compile(r"RM_IHPSG13_\w+$")


def figures(def_file):
    design = read_def(def_file)
    srams = {master for master, _ in design["components"].values() if SRAM_NAME.match(master)}
    sizes = read_lef_sizes(kit_lefs(srams))
    row_height = sizes["sg13g2_inv_1"][1]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] + row[3] * row_height for row in design["rows"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # SRAMs with their halo
    # The foot of the four-macro column takes the outer halo. A single macro faces south with its
    # pins, so its foot takes the pin-side halo.
    macros = []
    for name, (master, place) in design["components"].items():
        if master in srams:
            if place is None:
                raise ValueError(f"macro {name} is not placed")
            width, height = sizes[master]
            macros.append((place[0], place[1], place[0] + width, place[1] + height))
    if len(macros) not in (1, 4):
        raise ValueError(f"{len(macros)} SRAM macros, 1 or 4 expected")
    foot = HALO_PIN if len(macros) == 1 else HALO_OUTER
    column = (min(m[0] for m in macros) - HALO_OUTER, min(m[1] for m in macros) - foot,
              core_x1, core_y1)

    cell_area = macro_area = outside_area = 0.0
    counts = collections.Counter()
    spares = collections.Counter()
    groups = {}
    for name, (master, place) in design["components"].items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"component {name} of unknown master {master}")
        width, height = sizes[master]
        if master in srams:
            macro_area += width * height
            continue
        cell_area += width * height
        counts["cells"] += 1
        if place is None:
            raise ValueError(f"component {name} is not placed")
        if name.replace("\\", "").startswith(SPARE_PREFIX):
            spares[master] += 1
            group = name.replace("\\", "").split("_")[1]
            box = groups.setdefault(group, [place[0], place[1], place[0] + width, place[1] + height])
            box[:] = [min(box[0], place[0]), min(box[1], place[1]),
                      max(box[2], place[0] + width), max(box[3], place[1] + height)]
        x, y = place[0] + width / 2, place[1] + height / 2
        if not (column[0] <= x <= column[2] and column[1] <= y <= column[3]):
            outside_area += width * height

    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    column_area = (column[2] - column[0]) * (column[3] - column[1])
    return {
        "macros": len(macros),
        "pin_edge": min(m[1] for m in macros),
        "die_um": (die_x1 - die_x0, die_y1 - die_y0),
        "die_area_um2": (die_x1 - die_x0) * (die_y1 - die_y0),
        "core_um": (core_x1 - core_x0, core_y1 - core_y0),
        "core_area_um2": core_area,
        "cells": counts["cells"],
        "cell_area_um2": cell_area,
        "utilization": (cell_area + macro_area) / core_area,
        "column_um": column,
        "outside_area_um2": core_area - column_area,
        "outside_cell_area_um2": outside_area,
        "outside_density": outside_area / (core_area - column_area),
        "spares": dict(spares),
        "spare_groups": {group: (box, place_of(box, column, len(macros)))
                         for group, box in sorted(groups.items())},
    }


def place_of(box, column, macros):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if x < column[0]:
        return "west"
    if y < column[1]:
        return "strip under the macro" if macros == 1 else "strip under the column"
    return "macro halo" if macros == 1 else "pair channel"


def main():
    parser = argparse.ArgumentParser(description="Outline, utilization, local density and spare cells of a DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        result = figures(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"layout figures: FAIL {error}")
        return 1
    print(f"layout figures: {args.def_file}")
    print("die              {:.2f} x {:.2f} um, {:,.0f} um2".format(*result["die_um"], result["die_area_um2"]))
    print("core             {:.2f} x {:.2f} um, {:,.0f} um2".format(*result["core_um"], result["core_area_um2"]))
    print(f"cells            {result['cells']:,} (fill, decap and antenna cells left out), "
          f"{result['cell_area_um2']:,.0f} um2")
    single = result["macros"] == 1
    region = "macro" if single else "column"
    print(f"utilization      {result['utilization']:.1%} with the SRAM{'' if single else 's'}")
    x0, y0, x1, y1 = result["column_um"]
    print(f"{region + ' and halo':<17}x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f} um")
    print(f"{'outside ' + region:<17}{result['outside_cell_area_um2']:,.0f} um2 of cells in "
          f"{result['outside_area_um2']:,.0f} um2, local density {result['outside_density']:.1%}")
    spares = result["spares"]
    print(f"spare cells      {sum(spares.values())}" + "".join(
        f", {master} {count}" for master, count in sorted(spares.items())))

    # The one-SRAM level states its group count and how far under the pin edge each group lies.
    # The released levels' listing is kept as it was.
    if single:
        print(f"spare groups     {len(result['spare_groups'])}")
    for group, (box, where) in result["spare_groups"].items():
        below = ""
        if single and where.startswith("strip"):
            below = f", {result['pin_edge'] - box[3]:.2f} um below the pin edge"
        print(f"spare group {group}   x {box[0]:8.2f} to {box[2]:8.2f}, y {box[1]:8.2f} to {box[3]:8.2f} um, "
              f"{where}{below}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
