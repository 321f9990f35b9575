#!/usr/bin/env python3
"""The base's synthesized netlist with an ECO's deltas applied (one --delta
and --netmap pair per change order, in order), as the ECO applies them to
the layout: the delta's cells added, each new register a flop
of the given master on its domain's clock, each widened register's D moved
to the delta's output. Equivalence then chains: patched RTL = this netlist
(same structure as the base's synthesis), this netlist = the ECO's routed
netlist (the same delta on spares)."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--delta", action="append", required=True, help="cells of delta_cells.py")
    parser.add_argument("--netmap", action="append", required=True)
    parser.add_argument("--flop", required=True, help="master of new registers, with pins QN, CLK, D")
    parser.add_argument("--used", help="the apply stage's spares used: a new register takes the name of its spare flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # New registers are named as the spare flops that hold them in the
    # layout, so that equivalence pairs them by name.
    register_names = {}
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) >= 6 and words[4] == "register":
                register_names[words[5]] = words[0]

    text = open(args.netlist).read()
    module = re.search(rf"\bmodule\s+{re.escape(args.top)}\b", text)
    if not module:
        fail(f"no module {args.top}")
    end = text.index("endmodule", module.end())
    body = text[module.end():end]

    instances = {}
    for match in INSTANCE.finditer(body):
        name = clean(match.group(3))
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4).strip())}
        instances[name] = (match, pins)

    def instance(name):
        if name not in instances:
            fail(f"no instance {name}")
        return instances[name]

    if len(args.delta) != len(args.netmap):
        fail(f"{len(args.delta)} deltas against {len(args.netmap)} net maps")
    new_wires = []
    new_flops = {}
    moves = {}
    added = []
    cell_count = 0
    for delta_file, netmap_file in zip(args.delta, args.netmap):
        # inner nets and cells take the change order's name (net map's file name up to '_')
        group = netmap_file.split("/")[-1].split("_")[0]
        cell_count += apply_delta(delta_file, netmap_file, group, instance, new_wires, new_flops, moves, added)
    finish(args, text, module, end, body, instance, new_wires, new_flops, moves, added, register_names, cell_count)


def apply_delta(delta_file, netmap_file, group, instance, new_wires, new_flops, moves, added):
    netmap = []
    for line in open(netmap_file):
        line = line.strip()
        if line and not line.startswith("#"):
            netmap.append(line.split())

    nets = {}
    for entry in netmap:
        port, kind, target = entry[0], entry[1], entry[2]
        if kind == "qn":
            nets[port] = instance(target)[1]["QN"]
        elif kind == "d":
            nets[port] = instance(target)[1]["D"]
        elif kind == "port":
            nets[port] = target if "[" not in target else target
        elif kind in ("newqn", "newd"):
            domain = entry[3]
            flop = new_flops.setdefault(target, {"clock": domain})
            wire = f"eco_{target}_{'qn' if kind == 'newqn' else 'd'}"
            flop["qn" if kind == "newqn" else "d"] = wire
            nets[port] = wire
            new_wires.append(wire)
        elif kind == "setd":
            wire = f"eco_{port}"
            moves[target] = wire
            nets[port] = wire
            new_wires.append(wire)
        else:
            fail(f"{port}: unknown kind {kind}")

    cells = {}
    for line in open(delta_file):
        cell, master, pin, net = line.split()
        cells.setdefault(cell, [master, []])[1].append((pin, net))
    for cell, (master, pins) in sorted(cells.items()):
        connections = []
        for pin, net in pins:
            if net not in nets:
                wire = f"{group}_n" + re.sub(r"[^A-Za-z0-9_]", "_", net)
                nets[net] = wire
                new_wires.append(wire)
            connections.append(f".{pin}({nets[net]})")
        added.append(f"  {master} {group}_{cell.strip('_')} ({', '.join(connections)});")
    return len(cells)


def finish(args, text, module, end, body, instance, new_wires, new_flops, moves, added, register_names, cell_count):
    for name, flop in sorted(new_flops.items()):
        if "qn" not in flop or "d" not in flop:
            fail(f"new register {name} lacks its QN or D")
        instance_name = register_names.get(name, f"eco_{name}")
        added.append(f"  {args.flop} {instance_name} (.QN({flop['qn']}), .CLK({flop['clock']}), .D({flop['d']}));")

    # widened registers: D moves to the delta's output
    edits = []
    for target, wire in moves.items():
        match, pins = instance(target)
        old = match.group(4)
        new, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({wire})", old)
        if count != 1:
            fail(f"{target}: no single D connection")
        edits.append((match.start(4), match.end(4), new))
    for start, stop, new in sorted(edits, reverse=True):
        body = body[:start] + new + body[stop:]

    # wires declared ahead of every use: after the module's port list
    declarations = "  // ECO delta\n" + "".join(f"  wire {wire};\n" for wire in sorted(set(new_wires)))
    header_end = body.index(");") + 2
    body = body[:header_end] + "\n" + declarations + body[header_end:].rstrip() + "\n  // ECO delta cells\n" \
        + "\n".join(added) + "\n"
    text = text[:module.end()] + body + text[end:]
    open(args.out, "w").write(text)
    print(f"eco_netlist: {cell_count} cells and {len(new_flops)} registers added, {len(moves)} registers changed")


if __name__ == "__main__":
    main()
