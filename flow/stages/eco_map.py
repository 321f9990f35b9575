#!/usr/bin/env python3
"""Maps an ECO delta module onto the spare cells' masters with the flow's
synthesis tool: every cell of the given Liberty files that is not a spare
master is barred, so the netlist holds spare types alone.

The mapping command is $(SYNTH_MAP) of tools/tools.mk (--map), called as
COMMAND TOP OUT.v SOURCE.v BARRED.txt LIBERTY..."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"eco_map: {message}", file=sys.stderr)
    sys.exit(1)


def cells_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delta", required=True, help="Verilog of the delta module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file holding spare masters")
    parser.add_argument("--masters", required=True, help="spare masters allowed, space-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="mapping command, $(SYNTH_MAP) of tools/tools.mk")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    masters = set(args.masters.split())
    names = set()
    for lib in args.lib:
        names.update(cells_of(lib))
    missing = masters - names
    if missing:
        fail(f"masters in no library given: {sorted(missing)}")
    # barred cells, one a line, beside the log
    barred = os.path.splitext(args.log)[0] + "_barred.txt"
    with open(barred, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names - masters)))
    command = shlex.split(args.map) + [args.top, args.out, args.delta, barred] + args.lib
    result = subprocess.run(command, capture_output=True, text=True)
    open(args.log, "w").write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"synthesis exit {result.returncode}, see {args.log}")
    used = re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", open(args.out).read(), re.M)
    counts = {}
    for master in used:
        counts[master] = counts.get(master, 0) + 1
    print("eco_map: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
