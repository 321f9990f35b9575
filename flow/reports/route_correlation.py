#!/usr/bin/env python3
"""Stage slack against sign-off slack, endpoint by endpoint: at placement, after the
clock tree and at global route, no endpoint's slack less the stage's margin may exceed
its sign-off slack by more than 38 ps. Both sides take each endpoint's worst slack over
the modes and corners."""

import argparse
import csv
import math
import os
import pathlib
import sys

LIMIT_PS = 38.0
STAGES = [("placement", "3_place", "PLACE"), ("clock tree", "4_repair", "CTS"),
          ("global route", "5_global_route", "GRT")]
CHECKS = [("setup", "setup_ps", "max"), ("hold", "hold_ps", "min")]


def fail(message):
    print(f"route_correlation: {message}", file=sys.stderr)
    sys.exit(2)


def read_stage(path):
    if not path.is_file():
        fail(f"no stage slacks in {path}")
    slacks = {"setup_ps": {}, "hold_ps": {}}
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for key in slacks:
                value = row[key]
                if value not in ("INF", "-INF", ""):
                    slacks[key][row["endpoint"]] = float(value)
    if not slacks["setup_ps"]:
        fail(f"no endpoint in {path}")
    return slacks


def read_signoff(folder):
    """Worst sign-off slack of each endpoint over the modes and corners, in ps."""
    slacks = {"max": {}, "min": {}}
    corners = sorted((folder / "timing").glob("*/*/sta.tsv"))
    if not corners:
        fail(f"no sign-off timing under {folder}/timing")
    for path in corners:
        found = 0
        with path.open() as table:
            for fields in csv.reader(table, delimiter="\t"):
                if fields and fields[0] == "slack":
                    side, value, endpoint = fields[1], float(fields[4]) * 1000.0, fields[5]
                    slacks[side][endpoint] = min(value, slacks[side].get(endpoint, math.inf))
                    found += 1
        if not found:
            fail(f"no endpoint slack in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="folder of the stages' NAME_slacks.tsv")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with slack")
    args = parser.parse_args()

    signoff = read_signoff(pathlib.Path(args.signoff))
    missed = 0
    print(f"{'stage':14} {'check':6} {'margin':>7} {'ends':>6} {'median':>7} {'p99':>7} {'max':>7} "
          f"{'over':>5} {'least margin':>12}")
    for stage, name, prefix in STAGES:
        slacks = read_stage(pathlib.Path(args.layout) / f"{name}_slacks.tsv")
        for check, key, side in CHECKS:
            variable = f"{prefix}_{check.upper()}_MARGIN"
            if variable not in os.environ:
                fail(f"{variable} is not set")
            margin = float(os.environ[variable])
            # Ends that sign-off leaves unconstrained in this check are left out.
            common = [endpoint for endpoint in slacks[key] if endpoint in signoff[side]]
            if not common:
                fail(f"no endpoint of {name} in sign-off's {check} slacks")
            excess = [slacks[key][endpoint] - margin - signoff[side][endpoint] for endpoint in common]
            over = sum(1 for value in excess if value > LIMIT_PS)
            missed += over
            least = max(0.0, max(excess) + margin - LIMIT_PS)
            print(f"{stage:14} {check:6} {margin:7.1f} {len(common):6d} {percentile(excess, 0.5):7.1f} "
                  f"{percentile(excess, 0.99):7.1f} {max(excess):7.1f} {over:5d} {least:12.1f}")
    print(f"endpoints over {LIMIT_PS:.0f} ps: {missed}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
