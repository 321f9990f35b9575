"""Path groups of a speed grade's trial against the base, as a reST table.

Joins the TSVs of flow/measure/path_groups.tcl (units.tsv, recurrences.tsv)
from three folders: the grade's placement at its period (--trial), the
base's placement at the base's period (--base), and the base's placement at
the grade's period (--base-at-trial), which shows the base's netlist
untouched at the new clock. One row per group, in the trial's order.

    python3 path_groups_table.py --trial build/sg1066/layout/path_groups \
        --base DIR --base-at-trial DIR --kind units
"""

import argparse
import csv
import os
import sys


def read(folder, kind):
    with open(os.path.join(folder, kind + ".tsv")) as handle:
        return {row["group"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trial", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-at-trial", required=True)
    parser.add_argument("--kind", choices=("units", "recurrences"), required=True)
    args = parser.parse_args()

    trial = read(args.trial, args.kind)
    base = read(args.base, args.kind)
    base_new = read(args.base_at_trial, args.kind)

    header = ["group", "trial slack (ps)", "trial arrival (ps)", "trial depth", "trial ends under margin",
              "1.2 slack (ps)", "1.2 arrival (ps)", "1.2 depth",
              "1.2 at trial period: slack (ps)", "failing ends", "TNS (ps)"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + header[0])
    for name in header[1:]:
        print("     - " + name)
    for group, row in trial.items():
        # a recurrence pass's leftover clock groups are the units pass's business
        if args.kind == "recurrences" and row["kind"] == "rest":
            continue
        old = base.get(group, {})
        new = base_new.get(group, {})
        cells = [f"``{group}``", row["worst_slack_ps"], row["arrival_ps"], row["depth"], row["under_margin"],
                 old.get("worst_slack_ps", "-"), old.get("arrival_ps", "-"), old.get("depth", "-"),
                 new.get("worst_slack_ps", "-"), new.get("failing", "-"), new.get("tns_ps", "-")]
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
