#!/usr/bin/env python3
import argparse
import re
import sys


def blocks(path):
    lines = open(path).read().splitlines()
    outside = []
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            name = match.group(1)
            body = [line]
            index += 1
            while index < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[index]):
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise ValueError(f"{path}: pin {name} has no END")
            body.append(lines[index])
            if name in pins:
                raise ValueError(f"{path}: pin {name} appears twice")
            pins[name] = body
            outside.append(f"PIN {name}")
        elif not line.startswith("#"):
            outside.append(line)
        index += 1
    return outside, pins


def main():
    parser = argparse.ArgumentParser(description="Compare two abstracts pin by pin.")
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        base_outside, base_pins = blocks(args.base)
        new_outside, new_pins = blocks(args.new)
    except (OSError, ValueError) as error:
        print(f"lef compare: FAIL {error}")
        return 1

    failed = False
    if sorted(base_pins) != sorted(new_pins):
        print(f"lef compare: FAIL pins only in {args.base}: {sorted(set(base_pins) - set(new_pins))[:5]}, "
              f"only in {args.new}: {sorted(set(new_pins) - set(base_pins))[:5]}")
        failed = True
    for name in sorted(set(base_pins) & set(new_pins)):
        if base_pins[name] != new_pins[name]:
            print(f"lef compare: FAIL pin {name} differs")
            failed = True
    strip = lambda lines: [line for line in lines if not line.startswith("PIN ")]
    if strip(base_outside) != strip(new_outside):
        print("lef compare: FAIL the macro's header, size or obstructions differ")
        failed = True
    if failed:
        return 1
    order = "in the same order" if base_outside == new_outside else "in another order"
    print(f"lef compare: {args.new} equals {args.base}: {len(new_pins)} pins, size and obstructions "
          f"line for line, the pins {order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
