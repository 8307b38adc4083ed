#!/usr/bin/env python3
"""Power table by class, and for registers by unit, from a sign-off power run.

Reads the per-instance table that sign-off's power check writes (power/instances.tsv: instance,
cell, internal, switching, leakage and total power in watts) and sums it by class:

  flops              every flip-flop (scan flops included)
  clock gates        the clock-gating cells
  clock-tree buffers cells that the tree builder added (clkbuf*, clkload*)
  SRAMs              the memory macros
  rebuffer cells     buffers that setup repair added (rebuffer*)
  fanout and slew    buffers that electrical repair added (fanout*, load_slew*, max_cap*,
                     max_length*, wire*)
  hold and delay     hold repair (hold*) and every delay cell
  port buffers       the input and output buffers (input*, output*) that are not delay cells
  ties               tie cells
  logic              the rest of the netlist's own cells
  filler             fill and tap cells (no power)

Registers are then summed by unit, from the first element of the instance name (u_echo, u_dfe...),
and the clock gates likewise. A row that cannot be read, a cell that matches no class or a table
without rows stops the script with exit status 1, so an incomplete table is never a total.
"""
import argparse
import collections
import json
import sys

CLASSES = ["flops", "clock gates", "clock-tree buffers", "SRAMs", "rebuffer cells", "fanout and slew",
           "hold and delay", "port buffers", "ties", "logic", "filler"]


def classify(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "lgcp" in cell:
        return "clock gates"
    if "_dfrbp" in cell or "_sdfrbp" in cell or "_dfrbpq" in cell or "_sdfrbpq" in cell:
        return "flops"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or "tap" in cell.split("_", 1)[1]:
        return "filler"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock-tree buffers"
    if instance.startswith("rebuffer"):
        return "rebuffer cells"
    if "dlygate" in cell or instance.startswith("hold"):
        return "hold and delay"
    for prefix in ("fanout", "load_slew", "max_cap", "max_length", "wire"):
        if instance.startswith(prefix):
            return "fanout and slew"
    if instance.startswith("input") or instance.startswith("output"):
        return "port buffers"
    if "tielo" in cell or "tiehi" in cell:
        return "ties"
    if cell.startswith("sg13g2_"):
        return "logic"
    return None


def unit_of(instance):
    head = instance.split(".", 1)[0].split("/", 1)[0]
    return head if head.startswith("u_") else "(top)"


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power table: {path} has no instance, cell and total_w columns: {header}")
        index = {name: position for position, name in enumerate(header)}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power table: {path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                values = {name: float(fields[index[name]]) for name in header[2:]}
            except ValueError:
                sys.exit(f"power table: {path} line {number} has a value that is not a number")
            rows.append((fields[0], fields[1], values))
    if not rows:
        sys.exit(f"power table: {path} has no rows")
    return rows


def tables(rows):
    by_class = collections.OrderedDict((name, [0, 0.0]) for name in CLASSES)
    flops_by_unit = collections.defaultdict(lambda: [0, 0.0])
    gates_by_unit = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for instance, cell, values in rows:
        kind = classify(instance, cell)
        if kind is None:
            sys.exit(f"power table: instance {instance} of cell {cell} matches no class")
        power = values["total_w"] * 1e3
        by_class[kind][0] += 1
        by_class[kind][1] += power
        total += power
        if kind == "flops":
            flops_by_unit[unit_of(instance)][0] += 1
            flops_by_unit[unit_of(instance)][1] += power
        if kind == "clock gates":
            gates_by_unit[unit_of(instance)][0] += 1
            gates_by_unit[unit_of(instance)][1] += power
    return total, by_class, flops_by_unit, gates_by_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--json", help="also write the tables as JSON to this file")
    parser.add_argument("--label", default="", help="a name for the run, printed in the heading")
    args = parser.parse_args()
    total, by_class, flops_by_unit, gates_by_unit = tables(read(args.instances))
    print(f"power table {args.label}: {total:.2f} mW from {args.instances}")
    print(f"{'class':<20} {'cells':>7} {'mW':>8} {'share':>6}")
    for name, (count, power) in by_class.items():
        print(f"{name:<20} {count:>7} {power:>8.3f} {100 * power / total:>5.1f}%")
    print(f"{'total':<20} {sum(c for c, _ in by_class.values()):>7} {total:>8.3f}")
    print()
    print(f"{'registers by unit':<20} {'flops':>7} {'mW':>8} {'uW/flop':>8} {'gates':>6} {'gate mW':>8}")
    for unit in sorted(set(flops_by_unit) | set(gates_by_unit), key=lambda u: -flops_by_unit[u][1]):
        count, power = flops_by_unit[unit]
        gates, gate_power = gates_by_unit[unit]
        each = 1e3 * power / count if count else 0.0
        print(f"{unit:<20} {count:>7} {power:>8.3f} {each:>8.2f} {gates:>6} {gate_power:>8.3f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"total_mw": total,
                       "classes": {k: {"cells": c, "mw": p} for k, (c, p) in by_class.items()},
                       "flops_by_unit": {k: {"cells": c, "mw": p} for k, (c, p) in flops_by_unit.items()},
                       "gates_by_unit": {k: {"cells": c, "mw": p} for k, (c, p) in gates_by_unit.items()}},
                      handle, indent=1)


if __name__ == "__main__":
    main()
