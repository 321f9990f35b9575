#!/usr/bin/env python3
"""Area of synthesized netlists by unit and by cell class, side by side.

Each instance's area is its LEF SIZE. Registers, macros and clock gates carry
their unit in their name (u_NAME. at the start); an anonymous logic cell is
given the unit that most of its loads belong to, worked from the registers
backwards through the logic (a cell that drives an output port only counts
as 'port'). Classes: registers, clock gates, buffers and inverters, other
logic, macros; each also by drive strength (xN) and flavour (R, L, SL).

Fails on an instance whose master no LEF gives, a pin whose direction no LEF
gives, a logic cell whose unit can't be found, or a netlist with no instance.

  area_table.py --lef GLOB ... LABEL=NETLIST LABEL=NETLIST
"""

import argparse
import collections
import glob
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_lefs(paths):
    """master -> (area, {pin: direction})"""
    masters = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            # bus pins (name[3]) by their bus name, as the netlist connects them
            pins = {re.sub(r"\[\d+\]$", "", pin): direction
                    for pin, direction in re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S | re.M)}
            masters[name] = (float(size.group(1)) * float(size.group(2)), pins)
    return masters


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else None


def cell_class(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffers and inverters"
    if master.startswith("TIE"):
        return "ties"
    return "other logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
    return match.group(1) if match else "-"


def drive(master):
    match = re.search(r"x(\d+p?\d*)_ASAP7", master)
    return "x" + match.group(1) if match else "-"


def analyse(path, masters):
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module",):
            continue
        if master not in masters:
            sys.exit(f"area_table: {path}: no LEF for master {master}")
        cells.append((master, name, PIN.findall(body)))
    if not cells:
        sys.exit(f"area_table: no instance in {path}")

    # net -> loads (cell indices); cell index -> output nets
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        directions = masters[master][1]
        for pin, connection in pins:
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"area_table: {path}: pin {pin} of {master} has no direction in the LEFs")
            # a bus pin takes a concatenation {a, b, ...}
            for net in connection.strip().strip("{}").split(","):
                net = net.strip()
                if not net or re.match(r"\d+'[bh]", net):
                    continue
                if direction == "OUTPUT":
                    outputs[index].append(net)
                else:
                    loads[net].append(index)
    port_nets = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        port_nets.add(match.group(1))
    # assign statements connect a port to an internal net
    aliases = collections.defaultdict(list)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[right].append(left)

    units = {}
    for index, (master, name, _) in enumerate(cells):
        if cell_class(master) in ("registers", "macros") or not name.startswith("_"):
            unit = unit_of(name)
            if unit is not None:
                units[index] = unit

    sys.setrecursionlimit(1000000)

    def resolve(index, seen):
        if index in units:
            return units[index]
        if index in seen:
            return None
        seen.add(index)
        votes = collections.Counter()
        for net in outputs[index]:
            for load in loads.get(net, []):
                unit = resolve(load, seen)
                if unit is not None:
                    votes[unit] += 1
            base = net.split("[")[0]
            if base in port_nets or any(a.split("[")[0] in port_nets for a in aliases.get(net, [])):
                votes["port"] += 1
        if not votes:
            return None
        unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        units[index] = unit
        return unit

    missing = 0
    for index in range(len(cells)):
        if resolve(index, set()) is None:
            missing += 1
    if missing:
        # a cell whose outputs reach no register, macro or port: unloaded
        sys.exit(f"area_table: {path}: {missing} cells with no unit (no load reaches a register, macro or port)")

    by_unit = collections.Counter()
    by_class = collections.Counter()
    by_class_drive = collections.Counter()
    by_flavour = collections.Counter()
    counts = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        area = masters[master][0]
        cls = cell_class(master)
        by_unit[units[index]] += area
        by_class[cls] += area
        counts[cls] += 1
        by_class_drive[(cls, drive(master))] += area
        by_flavour[(cls, flavour(master))] += area
    total = sum(by_unit.values())
    return dict(total=total, cells=len(cells), unit=by_unit, cls=by_class, count=counts,
                drive=by_class_drive, flavour=by_flavour)


def table(title, rows, labels):
    print(f"\n{title}\n")
    width = max(len(str(row[0])) for row in rows) if rows else 10
    head = f"{'':<{width}}  " + "  ".join(f"{label:>12}" for label in labels) + f"  {'difference':>12}"
    print(head)
    for row in rows:
        key, values = row[0], row[1:]
        diff = values[-1] - values[0]
        print(f"{str(key):<{width}}  " + "  ".join(f"{value:>12,.1f}" for value in values) + f"  {diff:>+12,.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", required=True, help="LEF files (globs)")
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST, the reference first")
    args = parser.parse_args()
    paths = [p for pattern in args.lef for p in sorted(glob.glob(pattern))]
    masters = read_lefs(paths)
    if not masters:
        sys.exit("area_table: no macro in the LEFs")
    labels, results = [], []
    for item in args.netlists:
        label, _, path = item.partition("=")
        labels.append(label)
        results.append(analyse(path, masters))

    print("Area in um2 (LEF SIZE of each instance), macros included; difference = last less first.")
    table("cells and area", [("cells", *[r["cells"] for r in results]), ("area um2", *[r["total"] for r in results])],
          labels)
    keys = sorted(set().union(*[r["unit"] for r in results]))
    table("by unit (logic cells by their loads' unit)", [(k, *[r["unit"][k] for r in results]) for k in keys], labels)
    keys = sorted(set().union(*[r["cls"] for r in results]))
    table("by class, area", [(k, *[r["cls"][k] for r in results]) for k in keys], labels)
    table("by class, cells", [(k, *[r["count"][k] for r in results]) for k in keys], labels)
    keys = sorted(set().union(*[r["drive"] for r in results]))
    table("by class and drive, area", [(f"{k[0]} {k[1]}", *[r["drive"][k] for r in results]) for k in keys], labels)
    keys = sorted(set().union(*[r["flavour"] for r in results]))
    table("by class and flavour, area", [(f"{k[0]} {k[1]}", *[r["flavour"][k] for r in results]) for k in keys],
          labels)


if __name__ == "__main__":
    main()
