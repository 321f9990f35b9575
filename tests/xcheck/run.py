#!/usr/bin/env python3
"""Four-state reset check of the RTL top, in the simulator of tools/tools.mk (make variable SIM)."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
TOP = "xcheck_tb"


def cannot_run(reason):
    print(f"xcheck: cannot run: {reason}")
    print("0 passed, 1 failed")
    sys.exit(2)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="simulator command, $(SIM) of tools/tools.mk")
    parser.add_argument("--rtl", help="folder read in place of rtl/, such as a changed copy")
    parser.add_argument("--out", default=str(ROOT / "build" / "xcheck"), help="run folder")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    return parser.parse_args()


# file list
# The design's files in design.json order (packages first), each macro's
# simulation model from tb/models, then the harness.
def file_list(rtl):
    design = json.loads((ROOT / "design.json").read_text())

    def place(name):
        if rtl and name.startswith("rtl/"):
            return Path(rtl).resolve() / name[len("rtl/"):]
        if rtl and name == "rtl":
            return Path(rtl).resolve()
        return ROOT / name

    lines = [f"+incdir+{place(folder)}" for folder in design.get("inc", [])]
    sources = [place(name) for name in design["files"]]
    sources += [ROOT / "tb" / "models" / f"{macro}.sv" for macro in design.get("macros", [])]
    sources.append(HARNESS)
    for source in sources:
        if not source.is_file():
            cannot_run(f"no file {source}")
        lines.append(str(source))
    return lines


def main():
    args = arguments()
    if not args.simulator:
        cannot_run("no simulator command: set SIM or --simulator")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(file_list(args.rtl)) + "\n")

    # simulation
    command = shlex.split(args.simulator) + ["-f", str(files), "--top", TOP, "--seed", args.seed]
    log = out / "sim.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        cannot_run(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        cannot_run(f"the simulation ran past {args.timeout} s; log {log}")
    seconds = time.monotonic() - start

    # verdict
    # Every check needs a PASS or FAIL line and the run its DONE line; a
    # run that stops early or prints neither fails.
    text = log.read_text(errors="replace")
    passed = re.findall(r"XCHECK PASS (\S+?):", text)
    failed = re.findall(r"XCHECK FAIL (\S+?):", text)
    done = re.search(r"XCHECK DONE (\d+) checks", text)
    for line in text.splitlines():
        if "XCHECK" in line:
            print(line.strip())
    print(f"xcheck: simulator exit {result.returncode}, {seconds:.1f} s, log {log}")

    if not done:
        print("xcheck: the run ended before its verdict")
        print(f"{len(passed)} passed, {max(len(failed), 1)} failed")
        return 1
    expected = int(done.group(1))
    if len(passed) + len(failed) != expected:
        print(f"xcheck: {expected} checks, but {len(passed) + len(failed)} verdicts")
        print(f"{len(passed)} passed, {expected - len(passed)} failed")
        return 1
    if result.returncode != 0 and not failed:
        print("xcheck: the simulator failed with every check passed")
        print(f"{len(passed)} passed, 1 failed")
        return 1
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
