#!/usr/bin/env python3
import argparse
import re
import sys


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            entries[name] = [line]
            order.append(name)
        elif name is not None:
            entries[name].append(line)
        else:
            raise ValueError(f"line {index + 1} lies outside any net: {line.strip()}")
        if name is not None and line.rstrip().endswith(";"):
            name = None
    if name is not None:
        raise ValueError(f"net {name} has no end")
    return entries, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def vias_used(entry):
    used = set()
    for line in entry:
        for match in re.finditer(r"\)\s+([A-Za-z_][\w\[\]]*)\s*(?=NEW|;|$)", line):
            if match.group(1) not in ("RECT", "MASK", "VIRTUAL"):
                used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of an ECO session into the base DEF.")
    parser.add_argument("base", help="the layout's DEF before the change")
    parser.add_argument("routed", help="the ECO session's DEF, touched nets routed and the rest held")
    parser.add_argument("out", help="the spliced DEF")
    parser.add_argument("--nets", required=True, help="file whose 'touched:' line names the nets to splice")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs whose vias the new wiring may use")
    args = parser.parse_args()

    try:
        base = open(args.base).read().splitlines(keepends=True)
        routed = open(args.routed).read().splitlines(keepends=True)
        touched = None
        for line in open(args.nets):
            if line.startswith("touched:"):
                touched = line.split()[1:]
        if not touched:
            raise ValueError(f"{args.nets} has no 'touched:' line")

        # Cells and pins
        for name in ("COMPONENTS", "PINS"):
            base_start, base_end = section(base, name)
            routed_start, routed_end = section(routed, name)
            if base[base_start:base_end + 1] != routed[routed_start:routed_end + 1]:
                raise ValueError(f"{name} differ between the base DEF and the routed one")

        base_start, base_end = section(base, "NETS")
        routed_start, routed_end = section(routed, "NETS")
        base_nets, base_order = net_entries(base, base_start, base_end)
        routed_nets, _ = net_entries(routed, routed_start, routed_end)

        # Connectivity outside the touched nets
        for name, entry in base_nets.items():
            if name in touched:
                continue
            if name not in routed_nets:
                raise ValueError(f"net {name} is missing from the routed DEF")
            if connections(entry) != connections(routed_nets[name]):
                raise ValueError(f"net {name} is not touched but its connections changed")
        for name in routed_nets:
            if name not in base_nets and name not in touched:
                raise ValueError(f"net {name} is new but not touched")

        # Vias of the new wiring
        known = set()
        via_start, via_end = section(base, "VIAS")
        for line in base[via_start + 1:via_end]:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                known.add(match.group(1))
        for lef in args.lef:
            for line in open(lef):
                match = re.match(r"^\s*VIA\s+(\S+)", line, re.IGNORECASE)
                if match:
                    known.add(match.group(1))
        for name in touched:
            if name not in routed_nets:
                raise ValueError(f"touched net {name} is missing from the routed DEF")
            if not any("ROUTED" in line for line in routed_nets[name]):
                raise ValueError(f"touched net {name} has no wiring in the routed DEF")
            unknown = vias_used(routed_nets[name]) - known
            if unknown:
                raise ValueError(f"net {name} uses vias that neither the DEF nor the LEFs define: {sorted(unknown)}")
    except (OSError, ValueError) as error:
        print(f"eco splice: FAIL {error}")
        return 1

    # Splice
    nets = []
    replaced = added = 0
    for name in base_order:
        if name in touched:
            nets.extend(routed_nets[name])
            replaced += 1
        else:
            nets.extend(base_nets[name])
    for name in touched:
        if name not in base_nets:
            nets.extend(routed_nets[name])
            added += 1
    count = len(base_order) + added
    out = base[:base_start] + [f"NETS {count} ;\n"] + nets + base[base_end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco splice: {replaced} nets rewired and rerouted, {added} new nets, {count} nets in {args.out}")
    for name in sorted(touched):
        print(f"eco splice: net {name} {'new' if name not in base_nets else 'rerouted'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
