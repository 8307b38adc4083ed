#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line '{text}'")
            name, side, value = words
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise ValueError(f"{path}:{number}: '{value}' is no figure")
            if (name, side) in figures:
                raise ValueError(f"{path}:{number}: {name} {side} given twice")
            figures[(name, side)] = value
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare two tables of interface timing.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--label", default="compare")
    parser.add_argument("--tolerance", type=float, required=True, help="ns on every figure")
    parser.add_argument("--latency-share", type=float, default=0.0,
                        help="added share of the reference latency that a latency may differ by")
    parser.add_argument("--not-above", action="store_true",
                        help="only a candidate slack above the reference fails")
    parser.add_argument("--skip", action="append", default=[], help="group left out")
    parser.add_argument("--empty", action="append", default=[],
                        help="NAME:SIDE that has no path on either side")
    args = parser.parse_args()

    try:
        reference = read_table(args.reference)
        candidate = read_table(args.candidate)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL, {error}")
        return 1

    empty = {tuple(entry.split(":")) for entry in args.empty}
    failures = 0
    worst = 0.0
    print(f"{args.label}: {args.reference} against {args.candidate}")
    print(f"{'figure':<22} {'side':<6} {'reference':>10} {'candidate':>10} {'difference':>10} {'allowed':>8}  result")
    for key in sorted(set(reference) | set(candidate)):
        name, side = key
        if name in args.skip:
            continue
        ours = reference.get(key, "missing")
        theirs = candidate.get(key, "missing")
        allowed = args.tolerance
        if name.startswith("latency_") and isinstance(ours, float):
            allowed += args.latency_share * abs(ours)
        if isinstance(ours, float) and isinstance(theirs, float):
            difference = theirs - ours
            worst = max(worst, abs(difference))
            if args.not_above and not name.startswith("latency_"):
                passed = difference <= allowed
            else:
                passed = abs(difference) <= allowed
            shown = f"{difference:+10.4f}"
        else:
            passed = ours == theirs == "none" and key in empty
            shown = f"{'-':>10}"
        result = "pass" if passed else "FAIL"
        failures += not passed
        print(f"{name:<22} {side:<6} {str(ours):>10} {str(theirs):>10} {shown} {allowed:8.4f}  {result}")

    figures = len([key for key in reference if key[0] not in args.skip])
    if failures:
        print(f"{args.label}: FAIL, {failures} of {figures} figures differ, worst difference {worst:.4f} ns")
        return 1
    print(f"{args.label}: PASS, {figures} figures, worst difference {worst:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
