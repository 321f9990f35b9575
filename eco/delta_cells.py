#!/usr/bin/env python3
"""Cells of a mapped ECO delta, for the apply stage: reads the gate netlist
that synthesis made of the delta module (one flat module of library cells,
no assign) and writes one line 'CELL MASTER PIN NET' per connection. Fails
on an assign, a cell outside the allowed masters, a net with no driver or
two, or a port that nothing uses."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y"}


def fail(message):
    print(f"delta_cells: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masters", required=True, help="allowed masters, space-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{args.netlist} has an assign; the apply stage maps cells only")
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module in {args.netlist}")
    body = text[header.end():]
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            bits = [name]
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    allowed = set(args.masters.split())
    lines = []
    drivers = {}
    used = set()
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in allowed:
            fail(f"cell {name} is a {master}, not one of the spare masters")
        for pin, net in CONNECTION.findall(pins):
            net = net.replace(" ", "")
            lines.append(f"{name} {master} {pin} {net}")
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            else:
                used.add(net)
    for net in sorted(used):
        if net not in drivers and net not in inputs:
            fail(f"net {net} is read and has no driver")
    for net in sorted(outputs):
        if net not in drivers:
            fail(f"output {net} has no driving cell")
    unused = sorted(inputs - used)
    if unused:
        fail(f"inputs that no cell reads: {', '.join(unused)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    cells = len({line.split()[0] for line in lines})
    print(f"delta_cells: {cells} cells, {len(drivers)} driven nets, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
