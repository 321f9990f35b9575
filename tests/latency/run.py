#!/usr/bin/env python3
"""Run the locked bench over one latency set and judge every run.

The bench reads tests/cases/NAME from its working directory, so each run
starts in the set's folder (tests/latency/cases.py) and takes that set's
vectors under the bench's own run names; the workload run thus prints and
checks its stall figure as it does for the base. A run passes as sign-off's
bench check has it: BENCH PASS as the bench's last line (Verilator's own
closing report aside), with no BENCH FAIL, %Error or failed assertion.

--expect pass: every run must pass and every stall figure be 0.
--expect stall: the check seen to fail; every run must fail with a stall
figure above 0.

Prints one line per run and writes results.txt beside the logs; exits 1
when a run is not as expected, 2 when the set can't be read.
"""
import argparse
import os
import re
import subprocess
import sys
import time


def judge(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    stall = re.search(r"^FIGURE stall_cycles (\d+)", text, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
    failed = [line for line in lines if " FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not failed
    return passed, (int(stall.group(1)) if stall else None), (int(cycles.group(1)) if cycles else None), failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bench", required=True, help="the bench's Verilator binary")
    parser.add_argument("--set", required=True, help="a set's folder from cases.py")
    parser.add_argument("--period", required=True, help="clk_core period in ns (+period_ns)")
    parser.add_argument("--logs", required=True, help="folder for the run logs")
    parser.add_argument("--expect", choices=["pass", "stall"], default="pass")
    parser.add_argument("--runs", nargs="*", help="runs to take (default: the set's runs.txt)")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs, e.g. a gate-level random start")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds per run")
    args = parser.parse_args()

    bench = os.path.abspath(args.bench)
    runs = args.runs
    if not runs:
        try:
            with open(os.path.join(args.set, "runs.txt")) as handle:
                runs = handle.read().split()
        except OSError as error:
            print(f"cannot read the set: {error}")
            return 2
    os.makedirs(args.logs, exist_ok=True)
    tag = "".join("." + re.sub(r"[^A-Za-z0-9]+", "", arg) for arg in args.plusargs if "seed" in arg)

    rows = []
    unexpected = 0
    for run in runs:
        log = os.path.join(args.logs, f"{run}{tag}.log")
        command = [bench, f"+test={run}"] + args.plusargs + [f"+period_ns={args.period}"]
        start = time.monotonic()
        try:
            done = subprocess.run(command, cwd=args.set, capture_output=True, text=True, timeout=args.timeout)
            text = done.stdout + done.stderr
        except subprocess.TimeoutExpired as error:
            text = (error.stdout or b"").decode(errors="replace") + "\nrun.py: time-out\n"
        wall = time.monotonic() - start
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + text)
        passed, stall, cycles, failed = judge(text)
        if args.expect == "pass":
            as_expected = passed and (stall is None or stall == 0)
        else:
            as_expected = not passed and stall is not None and stall > 0
        unexpected += not as_expected
        row = (f"{run:<13} {'pass' if passed else 'FAIL':<5} stall_cycles {stall if stall is not None else '-':>5} "
               f"cycles {cycles if cycles is not None else '-':>6} wall {wall:6.2f} s "
               f"{'as expected' if as_expected else 'NOT AS EXPECTED'}")
        rows.append(row)
        print(row, flush=True)
        for line in failed[:4]:
            print("    " + line)
    with open(os.path.join(args.logs, f"results{tag}.txt"), "w") as handle:
        handle.write("".join(row + "\n" for row in rows))
    print(f"{len(runs) - unexpected} of {len(runs)} runs as expected ({args.expect})")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
