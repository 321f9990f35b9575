#!/usr/bin/env python3
"""Inputs and job file of one eqcheck run: the golden (the RTL as gatesyn's
reference, or a netlist), a copy of the candidate netlist, and job.yaml, in
WORK and WORK/inputs. eqcheck then runs in WORK as '$(EQCHECK) job.yaml'."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def fail(message):
    print(f"eqcheck_job: {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="run folder; inputs go to WORK/inputs")
    parser.add_argument("--candidate", required=True, help="gate-level netlist to prove")
    parser.add_argument("--golden", help="gate-level golden netlist; without it the RTL of design.json")
    parser.add_argument("--libraries", required=True, help="file that lists the Liberty files")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="output taken off the golden and the candidate")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=0|1",
                        help="input held for the whole check")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="parameter of the top, as synthesis set it")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose files make the golden RTL (paths from the root)")
    parser.add_argument("--drop-spares", metavar="LIST",
                        help="spare list of the layout (CSV, name first): its cells leave the candidate copy")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of every spare cell")
    parser.add_argument("--used-spares", metavar="LIST",
                        help="spares that an ECO made logic (first word of each line): they stay in the candidate")
    parser.add_argument("--wall", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def real_file(path):
    # eqcheck refuses paths through a symbolic link, so every path is resolved
    real = Path(path).resolve()
    if not real.is_file():
        fail(f"no file {path}")
    return real


# port removal
# The port leaves the module header and its output declaration becomes a
# wire, so its drivers (tie cells or the last flop of a chain) drive nothing.
def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top}")
    for port in ports:
        names = header.group(1)
        kept = [name for name in re.split(r"\s*,\s*", names.strip()) if name != port]
        if len(kept) == len(re.split(r"\s*,\s*", names.strip())):
            fail(f"module {top} has no port {port}")
        start, end = header.span(1)
        text = text[:start] + ",\n    ".join(kept) + text[end:]
        text, count = re.subn(r"(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    return text


def copy_netlist(source, target, top, ports, spares=None, prefix="spare_", used=None):
    text = real_file(source).read_text()
    if ports:
        text = remove_outputs(text, top, ports)
    if spares:
        text = drop_spares(text, top, spares, prefix, target.parent.parent / "spares_dropped.txt", used)
    target.write_text(text)


# spares
# The spare cells of the base layers have no counterpart in the RTL. Their
# combinational cells and ties drive nothing of the design; each spare flop
# drives only the next flop's scan input, which the check holds unread with
# scan_en = 0. eqcheck's own allowance for such registers (unread: spare)
# wants every register to have a reset, which no scan flop here has, so the
# listed cells leave the candidate copy instead, and each net that a removed
# output drove and a kept cell reads is tied to 0. The removal is exact: every
# listed cell must be present, every cell with the prefix listed, and the
# record names each removed cell's master count and each tied net.
SPARE_OUTPUTS = {"Y", "QN", "Q", "H", "L"}
SPARE_INPUTS = {"A", "B", "C", "A1", "A2", "B1", "B2", "CLK", "D", "SE", "SI"}
INSTANCE = re.compile(r"^ *([A-Za-z_][A-Za-z0-9_]*) +(\\?[^ (]+) *\((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")


def drop_spares(text, top, spares, prefix, record, used=None):
    listed = []
    for line in real_file(spares).read_text().splitlines()[1:]:
        if line.strip():
            listed.append(line.split(",")[0])
    if not listed:
        fail(f"{spares} lists no spare")
    wanted = set(listed)
    kept_spares = set()
    if used:
        kept_spares = {line.split()[0] for line in real_file(used).read_text().splitlines() if line.strip()}
    if wanted & kept_spares:
        fail(f"{len(wanted & kept_spares)} spares are both to drop and used, such as {sorted(wanted & kept_spares)[0]}")
    removed = {}
    masters = {}
    outputs = set()
    kept = []
    position = 0
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if name.startswith(prefix) and name in kept_spares:
            continue
        if name.startswith(prefix):
            if name not in wanted:
                fail(f"{name} carries the spare prefix and is not in {spares}")
            for pin, net in CONNECTION.findall(match.group(3)):
                if pin in SPARE_OUTPUTS:
                    if net.strip():
                        outputs.add(net.strip())
                elif pin not in SPARE_INPUTS:
                    fail(f"{name} ({master}) has pin {pin}, neither a known input nor a known output")
            removed[name] = master
            masters[master] = masters.get(master, 0) + 1
            kept.append(text[position:match.start()])
            position = match.end()
    kept.append(text[position:])
    missing = wanted - set(removed)
    if missing:
        fail(f"{len(missing)} listed spares are not in the netlist, such as {sorted(missing)[0]}")
    text = "".join(kept)
    read = set()
    for net in outputs:
        if re.search(r"\(" + re.escape(net) + r"\)", text):
            read.add(net)
    tie = "".join(f"  assign {net} = 1'b0;\n" for net in sorted(read))
    end = re.search(r"\bendmodule\b", text[text.index("module " + top):])
    if not end:
        fail(f"no endmodule after module {top}")
    cut = text.index("module " + top) + end.start()
    text = text[:cut] + tie + text[cut:]
    lines = [f"removed {len(removed)} listed spare cells of {len(wanted)} listed; kept {len(kept_spares)} used by an ECO"]
    lines += [f"  {count} {master}" for master, count in sorted(masters.items())]
    lines.append(f"tied to 0: {len(read)} nets that a removed output drove and a kept cell reads")
    lines += [f"  {net}" for net in sorted(read)]
    record.write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {lines[0]}; {len(read)} nets tied to 0 (record {record})")
    return text


# reference
# gatesyn writes the RTL as one flat module of word-level cells; macros are
# library cells of the Liberty list and so are compared at their pins.
def write_reference(design, libraries, ports, parameters, inputs, threads):
    sources = [real_file(ROOT / name) for name in design["files"]]
    command = ["gatesyn", "ref", "--top", design["top"]]
    for parameter in parameters:
        if "=" not in parameter:
            fail(f"parameter {parameter} is not NAME=VALUE")
        command += ["-G", parameter]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in ports:
        command += ["--remove-port", port]
    command += ["-o", str(inputs / "reference.v"), "--findings", str(inputs / "reference.findings"),
                "--threads", str(threads)]
    command += [str(source) for source in sources]
    result = subprocess.run(command, cwd=inputs, capture_output=True, text=True)
    (inputs / "reference.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (inputs / "reference.v").is_file():
        fail(f"gatesyn ref failed (exit {result.returncode}); see {inputs / 'reference.log'}")
    findings = (inputs / "reference.findings").read_text().splitlines()
    stops = [line for line in findings if line.startswith("stop")]
    if stops:
        fail(f"gatesyn ref stopped: {stops[0]}")
    return ["inputs/reference.v", "inputs/reference.v.boxes"]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = arguments()
    design = json.loads(real_file(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    inputs = work / "inputs"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir()
    for stale in ("report.json", "eqcheck.log", "job.yaml", "spares_dropped.txt"):
        (work / stale).unlink(missing_ok=True)

    names = real_file(args.libraries).read_text().split()
    if not names:
        fail(f"{args.libraries} lists no library")
    libraries = [real_file(name) for name in names]

    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = value

    # golden and candidate
    if args.golden:
        copy_netlist(args.golden, inputs / "golden.v", top, args.remove_output)
        golden = ["inputs/golden.v"]
        candidate = ["inputs/candidate.v"]
    else:
        golden = write_reference(design, libraries, args.remove_output, args.parameter, inputs, args.threads)
        candidate = ["inputs/candidate.v", "inputs/reference.v.boxes"]
    copy_netlist(args.candidate, inputs / "candidate.v", top, args.remove_output, args.drop_spares,
                 args.spare_prefix, args.used_spares)

    # job
    # Mode replace: every power-up of the candidate acts as one of the golden.
    # With two clocks the control rule is off, so glitches and crossings are
    # left to the crossing check of sign-off.
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
    ]
    if not args.golden:
        lines.append("coarse_cells: true")
    lines += [
        f"clock: [{', '.join(clocks)}]",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {work / 'job.yaml'}: golden {args.golden or 'RTL'}, candidate {args.candidate}")


if __name__ == "__main__":
    main()
