#!/usr/bin/env python3
"""Write the DRAM latency cases of the locked bench, by speed grade and level.

Each set is a folder that holds tests/cases/NAME/ for the bench to read from
its working directory: every file of the committed case, linked, except
knobs.hex, whose read latency (word 0) and B latency (word 3) are the set's.
The expected data does not depend on the DRAM model's timing (the vectors'
README, "Bench settings"), so the committed expected files stand. The
committed cases and the base's runs are not touched.

Sets (cycles of clk_core; the bench's knob is cycles from the AR handshake to
the first R beat, and from the last W beat to B, as in the data-movement unit
test that gives the interface specification's figures):
- base: every case with its committed latencies (the bench's own DRAM), all
  runs as the bench has them; at 800 MHz (level etamine_bgs_sg1066_800) a
  DRAM fixed in ns takes the base's cycles.
- x4_3: every case with both latencies times 4/3, rounded up (DRAM latency
  is fixed in ns: 800 MHz to 1066.7 MHz).
- limit: every full-rate case at the specification's limits, read 108 and
  B 107 (125 after AW), both at once; dram_slow is left out, its own 400 and
  200 being far past them by design.
- beyond_r, beyond_b: the workload with one latency past the limit, which
  must show a stall (the check seen to fail).
"""
import argparse
import math
import os

CASES = ["workload", "startup", "backpressure", "dram_slow", "dram_error", "commit", "order", "exhaustion",
         "merge", "mixture"]
# the bench's runs; the two reset runs replay the workload's vectors
RUNS = CASES + ["reset_core", "reset_host"]
READ_LIMIT = 108
B_LIMIT = 107
READ_BEYOND = 120
B_BEYOND = 120


def read_knobs(path):
    with open(path) as handle:
        return [int(word, 16) for word in handle.read().split()]


def scaled(value):
    # 4/3 exactly, rounded up: a DRAM that takes t ns takes ceil(t / 0.9375) cycles
    return math.ceil(value * 4 / 3)


def latencies(name, knobs):
    """The set's (read, B) latency for one committed case, or None to leave it out."""
    read, b = knobs[0], knobs[3]
    return {
        "base": lambda case: (read, b),
        "x4_3": lambda case: (scaled(read), scaled(b)),
        "limit": lambda case: None if case == "dram_slow" else (READ_LIMIT, B_LIMIT),
        "beyond_r": lambda case: (READ_BEYOND, scaled(b)) if case == "workload" else None,
        "beyond_b": lambda case: (scaled(read), B_BEYOND) if case == "workload" else None,
    }[name]


# the grade's sets, written by default; base is written when named
SETS = ["x4_3", "limit", "beyond_r", "beyond_b"]


def write_set(root, out, name):
    lines = []
    for case in CASES:
        source = os.path.join(root, "tests", "cases", case)
        knobs = read_knobs(os.path.join(source, "knobs.hex"))
        chosen = latencies(name, knobs)(case)
        if chosen is None:
            continue
        target = os.path.join(out, name, "tests", "cases", case)
        os.makedirs(target, exist_ok=True)
        for entry in sorted(os.listdir(source)):
            link = os.path.join(target, entry)
            if os.path.lexists(link):
                os.remove(link)
            if entry != "knobs.hex":
                os.symlink(os.path.abspath(os.path.join(source, entry)), link)
        knobs[0], knobs[3] = chosen
        with open(os.path.join(target, "knobs.hex"), "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in knobs))
        lines.append(f"{case} {chosen[0]} {chosen[1]}")
    # the set's runs: its cases, and the reset runs where the workload is in it
    runs = [run for run in RUNS if run in [line.split()[0] for line in lines] or
            (run.startswith("reset_") and any(line.startswith("workload ") for line in lines))]
    # past the limits only the workload run counts stalls, so it alone is judged
    if name.startswith("beyond"):
        runs = ["workload"]
    with open(os.path.join(out, name, "runs.txt"), "w") as handle:
        handle.write("".join(run + "\n" for run in runs))
    with open(os.path.join(out, name, "latencies.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".", help="project root, which holds tests/cases")
    parser.add_argument("--out", required=True, help="folder for the sets")
    parser.add_argument("sets", nargs="*", default=SETS, help="sets to write (default: the grade's, all but base)")
    args = parser.parse_args()
    # every name checked before any set is written
    unknown = [name for name in args.sets if name not in ["base"] + SETS]
    if unknown:
        parser.error(f"unknown set {' '.join(unknown)}; sets: base {' '.join(SETS)}")
    for name in args.sets:
        write_set(args.root, args.out, name)


if __name__ == "__main__":
    main()
