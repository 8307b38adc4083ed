#!/usr/bin/env python3
"""Cut a window out of a VCD: the header, every value at the window's start, then the changes."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()

    scale = None
    values = {}
    started = False
    last_time = None
    with open(args.source) as source, open(args.target, "w") as target:
        header = []
        for line in source:
            header.append(line)
            if line.strip().startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += next(source)
                    header.append(text.splitlines()[-1] + "\n")
                unit = text.replace("$timescale", "").replace("$end", "").split()
                unit = "".join(unit)
                scale = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}.get(unit)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"vcd window: {args.source} has no $enddefinitions")
        if scale is None:
            sys.exit(f"vcd window: {args.source} has no timescale that this script reads")
        target.writelines(header)
        start = round(args.from_ns / scale)
        end = round(args.to_ns / scale)

        for line in source:
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                now = int(text[1:])
                if now >= start and not started:
                    started = True
                    target.write("#0\n$dumpvars\n")
                    target.writelines(value + "\n" for value in values.values())
                    target.write("$end\n")
                if now > end:
                    break
                last_time = now
                if started:
                    target.write(f"#{now - start}\n")
                continue
            if text.startswith("$"):
                continue
            if text[0] in "bBrR":
                identifier = text.split()[1]
            else:
                identifier = text[1:]
            values[identifier] = text
            if started:
                target.write(text + "\n")
    if not started or last_time is None or last_time < end:
        sys.exit(f"vcd window: {args.source} ends before {args.to_ns} ns")
    print(f"vcd window: {args.from_ns:.0f} to {args.to_ns:.0f} ns of {args.source}, {len(values)} signals")


if __name__ == "__main__":
    main()
