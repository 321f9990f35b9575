"""One-cycle recurrences of a synthesized netlist.

A register bit is in a one-cycle recurrence when its own output reaches its
data input, or the enable of the clock gate that clocks it, through logic
alone, with no register, clock gate or macro between: its next state depends
on itself within one cycle. Shift registers and counters of other bits alone
(a pipeline, an LFSR's shift) are not. Such a loop cannot be
pipelined without changing what the design computes, so each recurrence is
timed as a path group of its own (flow/measure/path_groups.tcl).

Reads the flat gate netlist that synthesis writes (one module, named port
connections) and writes one line per register bit and per clock gate of the
units asked for: RECURRENCE<TAB>register|gate<TAB>INSTANCE, where RECURRENCE
is the register's module path (u_clus.u_label, u_mix.u_merge, ...). A summary
per RTL register goes to standard output.

    python3 recurrences.py --netlist build/sg1066/synth/1_2_yosys.v \
        --unit u_clus --unit u_mix --out recurrences.tsv
"""

import argparse
import collections
import re
import sys

# Output pins of the kit's cells; every other pin of a cell is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
# Cells that end a combinational path: flip-flops, clock gates, macros.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
REGISTER = re.compile(r"^(DFF|SDF)")

CELL_START = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s+\.([A-Za-z0-9_]+)\((.*)\),?$")


def read_cells(path):
    """Cells as (master, instance, {pin: net}), in file order."""
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip() == ");":
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
    return cells


def rtl_register(instance):
    """The RTL register of a flop: its name without bit index and the
    synthesis suffix ($_DFFE_PP_ and the like)."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unit", action="append", required=True,
                        help="top-level unit instance whose registers are searched, such as u_clus")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    driver = {}
    for index, (master, _instance, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not master.startswith("fake"):
                driver[net] = index
    inputs = [[net for pin, net in pins.items() if pin not in OUTPUT_PINS]
              for _master, _instance, pins in cells]

    prefixes = tuple(unit + "." for unit in args.unit)
    gate_of_clock = {}
    for index, (master, _instance, pins) in enumerate(cells):
        if master.startswith("ICG"):
            gate_of_clock[pins["GCLK"]] = index
    output_of = {}
    for index, (master, instance, pins) in enumerate(cells):
        if REGISTER.match(master):
            for pin in ("Q", "QN"):
                if pin in pins:
                    output_of[pins[pin]] = index

    def reached_registers(start_nets):
        """Register cells whose outputs reach these nets through logic alone."""
        seen = set()
        reached = set()
        frontier = list(start_nets)
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_of:
                reached.add(output_of[net])
                continue
            source = driver.get(net)
            if source is None or BOUNDARY.match(cells[source][0]):
                continue
            frontier.extend(inputs[source])
        return reached

    # Each bit's cone: its data input, and the enable of its clock gate.
    bits = collections.OrderedDict()
    gates = {}
    for index, (master, instance, pins) in enumerate(cells):
        if not REGISTER.match(master) or not instance.startswith(prefixes):
            continue
        starts = [pins["D"]]
        gate = gate_of_clock.get(pins.get("CLK"))
        if gate is not None:
            starts.append(cells[gate][2]["ENA"])
            gates[index] = gate
        bits.setdefault(rtl_register(instance), []).append((index, reached_registers(starts)))

    found = collections.OrderedDict()
    for register, members in bits.items():
        looped = {index for index, reached in members if index in reached}
        if looped:
            found[register] = looped
    searched = sum(len(members) for members in bits.values())

    with open(args.out, "w") as out:
        for register, own in found.items():
            recurrence = register.rsplit(".", 1)[0]
            for index in sorted(own):
                out.write(f"{recurrence}\tregister\t{cells[index][1]}\n")
            for gate in sorted({gates[index] for index in own if index in gates}):
                out.write(f"{recurrence}\tgate\t{cells[gate][1]}\n")

    summary = collections.OrderedDict()
    for register, own in found.items():
        summary.setdefault(register.rsplit(".", 1)[0], []).append((register.rsplit(".", 1)[1], len(own)))
    total = sum(len(own) for own in found.values())
    print(f"recurrences: {searched} register bits of {', '.join(args.unit)} searched, {total} in a one-cycle recurrence")
    for recurrence, registers in summary.items():
        count = sum(width for _name, width in registers)
        names = ", ".join(f"{name} ({width})" for name, width in sorted(registers))
        print(f"recurrence {recurrence}: {count} bits: {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
