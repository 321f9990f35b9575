#!/usr/bin/env python3
"""Size of a synthesized netlist for the README's size table: cells (every
instance, macros included), registers (flip-flops and scan flops) and area
(LEF SIZE of each instance, macros included), one line each netlist.
Fails on an instance whose master no LEF gives, or on no instance."""

import argparse
import glob
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files (globs)")
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    args = parser.parse_args()
    paths = [p for pattern in args.lef for p in sorted(glob.glob(pattern))]
    sizes = lef_sizes(paths)
    if not sizes:
        sys.exit("size_table: no macro in the LEFs")
    print("| label | cells | registers | area (um2) |")
    print("|---|---|---|---|")
    for item in args.netlists:
        label, _, path = item.partition("=")
        # an instance: "MASTER NAME (" at the start of a line, the name
        # plain or escaped ("\\name "); pin lines start with a dot
        masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", open(path).read(), re.M)
        masters = [m for m in masters if m not in ("module", "input", "output", "wire", "inout", "assign")]
        if not masters:
            sys.exit(f"size_table: no instance in {path}")
        missing = sorted({m for m in masters if m not in sizes})
        if missing:
            sys.exit(f"size_table: {path}: masters with no LEF: {missing[:5]}")
        registers = sum(1 for m in masters if re.match(r"^(DFF|SDF)", m))
        area = sum(sizes[m] for m in masters)
        print(f"| {label} | {len(masters):,} | {registers:,} | {area:,.0f} |")


if __name__ == "__main__":
    main()
