"""Sum up a stage's worst setup paths (worst_paths.tcl): where the slack goes.

Usage: python3 worst_paths.py --report STAGE_setup.rpt --near STAGE_near.tsv

From the full paths: each path's hold buffers (cells named hold*, which
hold repair inserts) and their delay. From the router's attribution of each
endpoint under the slack bound: counts and worst slack by kind of path
(start and end: port, register or macro pin), with the mean delay in
buffers, in logic and the clock skew. Times in ps.
"""

import argparse
import csv
import re
import statistics

CELL = re.compile(r"^\s+(?:\d+\s+)?([-0-9.]+)\s+([-0-9.]+) [v^] (\S+)/\S+ \((\S+)\)")


def paths(report):
    """(startpoint, endpoint, slack, cells, hold cells, hold delay) of each path."""
    found = []
    start = end = None
    cells = holds = 0
    hold_delay = 0.0
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
                cells = holds = 0
                hold_delay = 0.0
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif "slack (" in line:
                found.append((start, end, float(line.split()[0]), cells, holds, hold_delay))
            else:
                match = CELL.match(line)
                if match and start is not None:
                    cells += 1
                    if match.group(3).startswith("hold"):
                        holds += 1
                        hold_delay += float(match.group(1))
    return found


def kind(name, is_start):
    """port, register or macro for a start or an end of the near list."""
    if "u_macro" in name:
        return "macro"
    if "/" not in name and "$" not in name and not is_start:
        return "port"
    if is_start and "[" in name and "$" not in name and "." not in name:
        return "port"
    return "register" if "." in name or "$" in name else "port"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--near", required=True)
    args = parser.parse_args()

    found = paths(args.report)
    print(f"worst {len(found)} paths (one an endpoint), func SS")
    with_holds = [path for path in found if path[4]]
    print(f"  with hold buffers: {len(with_holds)}; hold buffer delay on them: "
          f"mean {statistics.mean([p[5] for p in with_holds]) if with_holds else 0:.1f}, "
          f"most {max([p[5] for p in with_holds], default=0):.1f}")
    print("  slack  cells  hold  hold_ps  startpoint -> endpoint")
    for start, end, slack, cells, holds, hold_delay in found[:15]:
        print(f"  {slack:6.1f} {cells:5d} {holds:5d} {hold_delay:8.1f}  {start} -> {end}")

    with open(args.near) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    print(f"\nendpoints under the bound: {len(rows)}")
    groups = {}
    for row in rows:
        key = (kind(row["start"], True), kind(row["end"], False))
        groups.setdefault(key, []).append(row)
    print("  start     end       count  worst  buffer_ps  logic_ps  wire_ps  skew_ps")
    for key, members in sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        mean = lambda column: statistics.mean(float(r[column]) for r in members)
        print(f"  {key[0]:9s} {key[1]:9s} {len(members):5d} {min(float(r['slack']) for r in members):6.1f} "
              f"{mean('buffer'):10.1f} {mean('logic'):9.1f} {mean('wire'):8.1f} {mean('skew'):8.1f}")
    print("\nby register (worst end of each)")
    worst = {}
    for row in rows:
        if row["register"] not in worst or float(row["slack"]) < float(worst[row["register"]]["slack"]):
            worst[row["register"]] = row
    for row in sorted(worst.values(), key=lambda r: float(r["slack"]))[:20]:
        print(f"  {float(row['slack']):6.1f}  {row['register']}  from {row['start_register']}  "
              f"buffer {float(row['buffer']):.1f} logic {float(row['logic']):.1f} skew {float(row['skew']):.1f}")


if __name__ == "__main__":
    main()
