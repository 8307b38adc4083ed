#!/usr/bin/env python3
"""Keep a final DEF's interface: its header, outline, rows, pins and macros, with no other cells or wires."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--note", default="", help="a first comment line naming the source")
    parser.add_argument("--macro", nargs=5, metavar=("NAME", "MASTER", "X", "Y", "ORIENT"),
                        help="one macro in place of the source's, for a level whose macros differ "
                             "(location in database units)")
    args = parser.parse_args()

    kept = []
    rows = pins = 0
    macros = []
    in_pins = False
    with open(args.source) as source:
        for line in source:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if in_pins:
                kept.append(line)
                if word == "END" and line.split()[1:2] == ["PINS"]:
                    in_pins = False
                continue
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                kept.append(line)
            elif word == "ROW":
                kept.append(line)
                rows += 1
            elif word == "-" and " + FIXED " in line:
                macros.append(line)
            elif word == "PINS":
                kept.append(line)
                in_pins = True
                pins = int(line.split()[1])
    if rows == 0 or pins == 0 or not macros or in_pins:
        sys.exit(f"interface def: {args.source} gave {rows} rows, {pins} pins and {len(macros)} macros")
    # The macros stand in the interface file because the comparison needs some cells.
    if args.macro:
        name, master, x, y, orient = args.macro
        macros = [f"    - {name} {master} + FIXED ( {int(x)} {int(y)} ) {orient} ;\n"]
    at = next(index for index, line in enumerate(kept) if line.startswith("PINS"))
    kept[at:at] = [f"COMPONENTS {len(macros)} ;\n"] + macros + ["END COMPONENTS\n"]
    with open(args.target, "w") as target:
        if args.note:
            target.write(f"# {args.note}\n")
        target.writelines(kept)
        target.write("END DESIGN\n")
    print(f"interface def: {rows} rows, {pins} pins and {len(macros)} macros of {args.source}")


if __name__ == "__main__":
    main()
