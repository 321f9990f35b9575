#!/usr/bin/env python3
"""What the stubs of cut branches add to their nets' capacitance: the total
capacitance of each net with stubs, from the extraction of the ECO's final
DEF, against the same extraction of a copy without the stubs (eco_wires.py
strip). Both by OpenRCX with the platform's rules (flow/measure/extract.tcl).
Fails on a stub net missing from either file."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measure"))
from spef import read_nets  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--with-stubs", help="SPEF of the final DEF (not needed where no net has a stub)")
parser.add_argument("--without-stubs", help="SPEF of the copy without stubs")
parser.add_argument("--stubs", required=True, help="lines 'net kind shape'")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = sorted({line.split()[0] for line in open(args.stubs) if line.strip() and not line.startswith("#")})
if not names:
    # every cut branch lay on the ECO's layers and went whole: nothing to extract
    open(args.out, "w").write("eco_stub_cap: 0 nets with stubs (every cut branch lay on the ECO's layers "
                              "and was removed whole), +0.0000 fF added\n")
    print("eco_stub_cap: 0 nets with stubs")
    sys.exit(0)
if not args.with_stubs or not args.without_stubs:
    sys.exit("eco_stub_cap: nets with stubs need --with-stubs and --without-stubs")
full = read_nets(args.with_stubs)
bare = read_nets(args.without_stubs)
lines = []
faults = []
total = 0.0
for name in names:
    plain = name.replace("\\", "")
    if plain not in full or plain not in bare:
        faults.append(f"net {name} missing from an extraction")
        continue
    added = full[plain][0] - bare[plain][0]
    total += added
    lines.append(f"{name}: {full[plain][0]:.4f} fF with stubs, {bare[plain][0]:.4f} fF without, "
                 f"{added:+.4f} fF ({100.0 * added / bare[plain][0] if bare[plain][0] else float('inf'):+.1f}%)")
head = [f"eco_stub_cap: {len(names)} nets with stubs, {total:+.4f} fF added in all"]
open(args.out, "w").write("\n".join(head + lines + [f"FAULT {f}" for f in faults]) + "\n")
print("\n".join(head + lines[:30]))
if faults:
    sys.exit(1)
