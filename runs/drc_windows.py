#!/usr/bin/env python3
"""Which DRC windows sign-off runs on one layout read, from their reports.

Reads, in each run's --out folder, and nothing else:

- report.json: the drc check's status, its note "the deck ran on N of the
  die's M windows", the figure drc_stock_markers, and the input DEF's SHA-256
  (which layout the run judged);
- drc/windowK.log.cmd: the deck's command line, whose "-rd input=" names the
  GDS clip that the deck read (K is the run's own count, not a die index);
- drc/windowK.log: "DECK FINISHED" for each clip;
- drc/windowK.gds: the clip itself; a window is known by the SHA-256 of the
  clip with the GDS timestamps (BGNLIB, BGNSTR) zeroed, and placed by the
  extent of its via shapes (GDS layers 18, 21, 25, 35, 45, 55, 65, 75, 85);
- drc/violations.txt: each marker's box, which must lie in one of the run's
  clips.

It runs no deck and draws no window: a seed is only printed as given on the
run's command line, which the reports do not record.

    python3 runs/drc_windows.py --release LABEL --run LABEL=SEED=FOLDER ... [--windows]

Each --run names a run's --out folder, in the order in which windows count as
new; SEED is the --seed of its command line, or 'default'. The tables go to
stdout as reStructuredText; --windows adds one line per distinct window.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import struct
import sys

# Runs come from the command line, in the order in which their windows are
# counted as new: the whole run first, the extra draws last. Seeds are the
# command lines' (see docstring). The run named by --release gives the layout
# whose windows are united.
VIA_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85}
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
# GDS record types used below.
BGNLIB, BGNSTR, STRNAME, LAYER, XY, UNITS = 0x01, 0x05, 0x06, 0x0D, 0x10, 0x03


class Refused(Exception):
    """A report that does not hold together: no table is printed from it."""


def read_report(folder):
    """The drc check of report.json: note, markers, status, layout."""
    with open(os.path.join(folder, "report.json")) as f:
        report = json.load(f)
    drc = report["checks"]["drc"]
    counts = [NOTE.search(n) for n in drc["notes"]]
    counts = [m for m in counts if m]
    if len(counts) != 1:
        raise Refused(f"{folder}: no single 'deck ran on N of M windows' note")
    defs = [h for p, h in report["inputs"].items() if p.endswith(".def")]
    return {
        "status": drc["status"],
        "noted": int(counts[0].group(1)),
        "die_windows": int(counts[0].group(2)),
        "markers": int(drc["figures"]["drc_stock_markers"]["value"]),
        "def": defs[0],
        "release": report["release"],
    }


def deck_inputs(folder):
    """The clips named by the deck's command lines, each with a finished log."""
    drc = os.path.join(folder, "drc")
    cmds = sorted(n for n in os.listdir(drc) if re.fullmatch(r"window\d+\.log\.cmd", n))
    clips = []
    for name in cmds:
        with open(os.path.join(drc, name)) as f:
            m = re.search(r"-rd input=(\S+)", f.read())
        if not m:
            raise Refused(f"{folder}: {name} names no input")
        with open(os.path.join(drc, name[: -len(".cmd")])) as f:
            if "DECK FINISHED" not in f.read():
                raise Refused(f"{folder}: {name[:-4]} did not finish")
        # The command lines hold the run's absolute folder; the clip lies beside them.
        clips.append(os.path.join(drc, os.path.basename(m.group(1))))
    return clips


def gds_records(data):
    """(offset, length, type) of each GDS record."""
    i = 0
    while i + 4 <= len(data):
        length, rtype = struct.unpack_from(">HB", data, i)
        if length < 4:
            return
        yield i, length, rtype
        i += length


def read_clip(path):
    """A clip's identity (timestamps zeroed) and its via extent in um."""
    with open(path, "rb") as f:
        data = f.read()
    blank = bytearray(data)
    box, layer, dbu = None, None, None
    for i, length, rtype in gds_records(data):
        if rtype in (BGNLIB, BGNSTR):
            # Same layout, other run: only these dates differ.
            blank[i + 4 : i + length] = bytes(length - 4)
        elif rtype == UNITS:
            # The second real: one database unit in metres.
            dbu = real8(data[i + 12 : i + 20])
        elif rtype == LAYER:
            layer = struct.unpack_from(">h", data, i + 4)[0]
        elif rtype == XY and layer in VIA_LAYERS:
            # Vias are small and clipped close; long wires reach far outside.
            v = struct.unpack_from(">%di" % ((length - 4) // 4), data, i + 4)
            xs, ys = v[0::2], v[1::2]
            b = (min(xs), min(ys), max(xs), max(ys))
            box = b if box is None else (min(box[0], b[0]), min(box[1], b[1]),
                                         max(box[2], b[2]), max(box[3], b[3]))
    if box is None:
        raise Refused(f"{path}: no via shape to place the clip by")
    um = dbu * 1e6
    return hashlib.sha256(blank).hexdigest(), tuple(round(c * um, 3) for c in box)


def real8(raw):
    """A GDS 8-byte real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    sign = -1.0 if raw[0] & 0x80 else 1.0
    mantissa = int.from_bytes(raw[1:], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** ((raw[0] & 0x7F) - 64)


def markers_outside(folder, boxes, slack=0.05):
    """Markers of violations.txt that lie in none of the run's clips."""
    out = 0
    with open(os.path.join(folder, "drc", "violations.txt")) as f:
        for line in f:
            x1, y1, x2, y2 = map(float, line.split()[1:5])
            if not any(b[0] - slack <= x1 and x2 <= b[2] + slack and
                       b[1] - slack <= y1 and y2 <= b[3] + slack for b in boxes):
                out += 1
    return out


def read_run(label, folder, seed, pool):
    """One run: report, clips, identities; refused if they disagree."""
    rep = read_report(folder)
    clips = deck_inputs(folder)
    read = list(pool.map(read_clip, clips))
    ids = [d for d, _ in read]
    if len(clips) != rep["noted"]:
        raise Refused(f"{label}: {len(clips)} deck runs, the note says {rep['noted']}")
    if len(set(ids)) != len(ids):
        raise Refused(f"{label}: two clips of one run are the same window")
    outside = markers_outside(folder, [b for _, b in read])
    if outside:
        raise Refused(f"{label}: markers in no clip the deck read: {outside}")
    return dict(rep, label=label, seed=seed, windows=dict(read))


def tables(runs, show_windows, release):
    """The table, the union on the release layout, and the pairwise overlaps."""
    layout = next(r["def"] for r in runs if r["label"] == release)
    same = [r for r in runs if r["def"] == layout]
    union, rows = set(), []
    for r in runs:
        ids = set(r["windows"])
        if r["def"] == layout:
            new = str(len(ids - union))
            union |= ids
        else:
            new = "other layout"
        rows.append((r["label"], r["seed"], f"{len(ids)} of {r['die_windows']}", new,
                     f"{r['markers']:,}", r["def"][:8]))
    out = [rst(("run", "seed", "windows read", "distinct new", "stock markers", "DEF"), rows), ""]
    die = same[0]["die_windows"]
    out += [f"Union on DEF {layout[:8]}: {len(union)} distinct windows of {die} "
            f"({100.0 * len(union) / die:.1f}%); {die - len(union)} read by none.", ""]
    head = ("run",) + tuple(str(i + 1) for i in range(len(same))) + ("with any other",)
    rows = []
    for i, a in enumerate(same):
        others = set().union(*[set(b["windows"]) for b in same if b is not a])
        rows.append((f"{i + 1} {a['label']}",) +
                    tuple(str(len(set(a["windows"]) & set(b["windows"]))) for b in same) +
                    (str(len(set(a["windows"]) & others)),))
    out += [rst(head, rows), ""]
    # Runs of one seed read one draw; count each window once per draw.
    draws = {}
    for r in same:
        for d in r["windows"]:
            draws.setdefault(d, set()).add(r["seed"])
    seeds = len({r["seed"] for r in same})
    hist = [sum(1 for s in draws.values() if len(s) == k) for k in range(1, seeds + 1)]
    out += [f"Windows by the number of the {seeds} draws that read them (1 to {seeds}): "
            + ", ".join(map(str, hist)) + "."]
    if show_windows:
        out += ["", "window (SHA-256), via extent x1 y1 x2 y2 um, runs that read it"]
        places = {}
        for r in same:
            for d, b in r["windows"].items():
                places.setdefault((b, d), []).append(r["label"])
        for (b, d), labels in sorted(places.items()):
            out.append(f"{d[:12]}  {b[0]:8.3f} {b[1]:8.3f} {b[2]:8.3f} {b[3]:8.3f}  "
                       + ", ".join(labels))
    return "\n".join(out)


def rst(head, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(c)) for c in col) for col in zip(head, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(head), rule] + [line(r) for r in rows] + [rule])


def parse_run(text):
    """LABEL=SEED=FOLDER: SEED 'default' for a run without --seed."""
    parts = text.split("=", 2)
    if len(parts) != 3 or not all(parts):
        raise argparse.ArgumentTypeError(f"not LABEL=SEED=FOLDER: {text}")
    label, seed, folder = parts
    return label, folder, "none (default)" if seed == "default" else seed


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--run", action="append", type=parse_run, required=True,
                    metavar="LABEL=SEED=FOLDER", help="a sign-off run's --out folder, in order")
    ap.add_argument("--release", required=True, help="label of the run whose layout is united")
    ap.add_argument("--windows", action="store_true", help="list each distinct window")
    args = ap.parse_args()
    if args.release not in [label for label, _, _ in args.run]:
        sys.exit(f"drc_windows: --release {args.release} is not a --run label")
    try:
        with concurrent.futures.ProcessPoolExecutor() as pool:
            runs = [read_run(label, folder, seed, pool) for label, folder, seed in args.run]
    except Refused as e:
        sys.exit(f"drc_windows: {e}")
    print(tables(runs, args.windows, args.release))


if __name__ == "__main__":
    main()
