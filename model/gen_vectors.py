#!/usr/bin/env python3
"""Writes the bench's vectors in tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from etamine_model import (COLUMN_BEAMS, N_COMP, EtamineModel, KIND_CLOSED, KIND_COLUMN_END,
                           KIND_MERGE, REGISTERS, attribute_enables, geometry_word,
                           pack_record, parse_box_word)
from scenes import Scene, box_cells, merge_cells, scene_geometry, u_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

WRITE = 1
READ = 2
WAIT_COMMIT = 3
WAIT_IDLE = 4
PAUSE = 5

CTRL_ENABLE = 1
CTRL_START_EMPTY = 2
CTRL_COMMIT = 4

DEFAULT_KNOBS = [40, 100, 100, 10, 100, 100, 1, 0]


class Case:
    def __init__(self, name, purpose, columns, base, start_empty):
        self.name = name
        self.purpose = purpose
        self.columns = columns
        self.base = base
        self.start_empty = start_empty
        self.table_columns = columns
        self.knobs = list(DEFAULT_KNOBS)
        self.settings = []
        self.geometry = scene_geometry()
        self.column_points = []
        self.events = {}
        self.errors = []
        self.dram_in = None

    def add_column(self, points):
        self.column_points.append(points)

    def point_index(self, column_number, position):
        return sum(len(c) for c in self.column_points[:column_number]) + position

    def add_event(self, index, code, address=0, data=0, argument=0, error=False):
        self.events.setdefault(index, []).append([code, argument, address, data, error])

    def regs(self):
        writes = [
            (REGISTERS["BG_BASE_LO"], self.base & 0xFFFFF000),
            (REGISTERS["BG_BASE_HI"], self.base >> 32),
            (REGISTERS["COLUMNS"], self.columns),
            (REGISTERS["IRQ_ENABLE"], 7),
        ]
        writes += [(REGISTERS[name], value) for name, value in self.settings]
        control = CTRL_ENABLE | CTRL_COMMIT | (CTRL_START_EMPTY if self.start_empty else 0)
        writes.append((REGISTERS["CTRL"], control))
        return writes


# Tables

def poison_table(columns, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(128) for _ in range(columns * COLUMN_BEAMS)]


def table_dict(base, records):
    return dict((base + index * 16, record) for index, record in enumerate(records))


def trained_table(columns, seed, rotations=3):
    """Table after some rotations of the background alone, from empty records."""
    scene = Scene(columns, seed)
    case = Case("training", "", columns, 0, True)
    for time in range(rotations * columns):
        case.add_column(scene.points(time))
    case.dram_in = [0] * (columns * COLUMN_BEAMS)
    model, _ = simulate(case)
    return model.table()


# Simulation

def simulate(case):
    """Run the model over a case; fills in the expected event responses."""
    dram = table_dict(case.base, case.dram_in)
    model = EtamineModel(case.geometry, dram, dram_errors=case.errors)
    for address, data in case.regs():
        if not model.ahb_write(address, data):
            raise RuntimeError("%s: start-up write of 0x%02x refused" % (case.name, address))
    points = [p for column in case.column_points for p in column]
    events = []
    for index in range(len(points) + 1):
        for event in case.events.get(index, []):
            code, argument, address, data, error = event
            if code == WRITE:
                ok = model.ahb_write(address, data)
                if ok == error:
                    raise RuntimeError("%s: write of 0x%02x before point %d: model says %s"
                                       % (case.name, address, index, "OKAY" if ok else "ERROR"))
                argument = 0 if ok else 1
            elif code == READ:
                data = model.ahb_read(address)
            events.append((index, code, argument, address, data))
        if index < len(points):
            idle, tlast, tdata = points[index]
            model.point(tdata, tlast)
    return model, events


# Runs

def workload_case(name="workload", rotations=3, purpose=None):
    columns = 8
    case = Case(name, purpose or "full columns of 1 to 3 returns, no-return beams, "
                "moving objects, rotation seam, all-foreground first rotation",
                columns, 0x12_3456_7000, True)
    case.knobs[7] = 1 if name == "workload" else 0
    scene = Scene(columns, 101)
    scene.add_object(box_cells(9, 3, 30, 52, 1500, drift=-60))
    scene.add_object(box_cells(14, 4, 40, 70, 900, drift=40))
    scene.add_object(box_cells(20, 2, 20, 34, 2100))
    for time in range(rotations * columns):
        case.add_column(scene.points(time))
    case.dram_in = poison_table(columns, 7)
    return case


def backpressure_case():
    case = workload_case("backpressure", 2, "workload scene with random tready on both outputs")
    case.knobs[4] = 50
    case.knobs[5] = 25
    return case


def startup_case():
    columns = 6
    case = Case("startup", "start_empty over a table of garbage, then a second rotation "
                "that reads back what the first wrote", columns, 0x00_0004_0000, True)
    scene = Scene(columns, 202, vegetation=False)
    scene.add_object(box_cells(4, 3, 60, 80, 1200))
    for time in range(2 * columns + 1):
        case.add_column(scene.points(time))
    case.dram_in = poison_table(columns, 8)
    return case


def background_case(name, purpose, seed, base, rotations=2, columns=8):
    case = Case(name, purpose, columns, base, False)
    scene = Scene(columns, seed)
    scene.add_object(box_cells(3, 3, 35, 60, 1300))
    scene.add_object(box_cells(7, 3, 10, 30, 800, drift=30))
    for time in range(rotations * columns):
        case.add_column(scene.points(time))
    case.dram_in = trained_table(columns, seed)
    return case


def dram_slow_case():
    # five columns a rotation: a prefetch reaches the DRAM column written back three columns before
    case = background_case("dram_slow", "long read latency, slow rvalid, W backpressure, "
                           "late B, the fewest columns a rotation", 303, 0x01_0000_0000,
                           rotations=3, columns=5)
    case.knobs[0:4] = [400, 50, 25, 200]
    return case


def dram_error_case():
    case = background_case("dram_error", "SLVERR on R beats (empty records) and on B responses",
                           404, 0x00_8000_0000)
    generator = random.Random(404)
    # read errors only on columns that fire, so the counts do not depend on prefetch
    fired = len(case.column_points)
    for _ in range(6):
        time = generator.randrange(0, fired)
        column = time % case.columns
        occurrence = time // case.columns
        beam = generator.randrange(COLUMN_BEAMS)
        case.errors.append((1, occurrence, case.base + column * 2048 + beam * 16))
    for _ in range(3):
        time = generator.randrange(0, fired)
        column = time % case.columns
        occurrence = time // case.columns
        burst = generator.randrange(8)
        case.errors.append((2, occurrence, case.base + column * 2048 + burst * 256))
    case.errors = sorted(set(case.errors))
    return case


def commit_case():
    columns = 8
    case = Case("commit", "commits while streaming and while idle, locked registers, "
                "disable and enable with a new COLUMNS and a geometry word", columns,
                0x00_2000_0000, False)
    scene = Scene(columns, 505)
    scene.add_object(box_cells(2, 3, 40, 70, 1100))
    scene.add_object(box_cells(10, 2, 20, 40, 1700))
    for time in range(12):
        case.add_column(scene.points(time))
    second = Scene(6, 505)
    second.add_object(box_cells(2, 2, 50, 60, 1000))
    for time in range(7):
        case.add_column(second.points(time))
    case.dram_in = trained_table(columns, 505)

    # locked while enabled
    index = case.point_index(1, 20)
    case.add_event(index, WRITE, REGISTERS["COLUMNS"], 12, error=True)
    case.add_event(index, WRITE, REGISTERS["BG_BASE_LO"], 0x4000_0000, error=True)
    case.add_event(index, READ, REGISTERS["COLUMNS"])

    # commit while streaming, lands at the end of column 3
    index = case.point_index(3, 10)
    case.add_event(index, WRITE, REGISTERS["THRESHOLD"], 120)
    case.add_event(index, WRITE, REGISTERS["RANGE_GAP"], 60)
    case.add_event(index, WRITE, REGISTERS["ALPHA"], 200)
    case.add_event(index, WRITE, REGISTERS["CTRL"], CTRL_ENABLE | CTRL_COMMIT)
    case.add_event(index, READ, REGISTERS["CTRL"])
    case.add_event(index, WRITE, REGISTERS["BETA"], 400, error=True)

    # commit while idle, at the start of column 8
    index = case.point_index(8, 0)
    case.add_event(index, WAIT_IDLE)
    case.add_event(index, WRITE, REGISTERS["MATCH"], 64)
    case.add_event(index, WRITE, REGISTERS["VARIANCE"], 0x0008_0200)
    case.add_event(index, WRITE, REGISTERS["BETA"], 90)
    case.add_event(index, WRITE, REGISTERS["WEIGHT_INIT"], 30)
    case.add_event(index, WRITE, REGISTERS["CTRL"], CTRL_ENABLE | CTRL_COMMIT)
    case.add_event(index, WAIT_COMMIT)
    case.add_event(index, READ, REGISTERS["MATCH"])
    case.add_event(index, READ, REGISTERS["BETA"])
    case.add_event(index, READ, REGISTERS["WEIGHT_INIT"])

    # disable, new COLUMNS and a geometry word, enable again at column 0
    index = case.point_index(12, 0)
    case.add_event(index, WAIT_IDLE)
    case.add_event(index, WRITE, REGISTERS["CTRL"], CTRL_COMMIT)
    case.add_event(index, WAIT_COMMIT)
    case.add_event(index, WAIT_IDLE)
    case.add_event(index, WRITE, REGISTERS["COLUMNS"], 6)
    case.add_event(index, WRITE, REGISTERS["GEOM_ADDR"], 64)
    case.add_event(index, WRITE, REGISTERS["GEOM_DATA_LO"], case.geometry[64] & 0xFFFFFFFF)
    case.add_event(index, WRITE, REGISTERS["GEOM_DATA_HI"], (case.geometry[64] >> 32) + 0x0010_0000)
    case.add_event(index, PAUSE, argument=40)
    case.add_event(index, READ, REGISTERS["GEOM_ADDR"])
    case.add_event(index, WRITE, REGISTERS["THRESHOLD"], 179)
    case.add_event(index, WRITE, REGISTERS["RANGE_GAP"], 125)
    case.add_event(index, WRITE, REGISTERS["CTRL"], CTRL_ENABLE | CTRL_COMMIT)
    case.add_event(index, WAIT_COMMIT)

    # geometry is locked while enabled
    index = case.point_index(13, 5)
    case.add_event(index, WRITE, REGISTERS["GEOM_DATA_HI"], 0, error=True)
    return case


def order_case():
    columns = 8
    case = Case("order", "lost tlast (column skip), repeated beams and returns",
                columns, 0x00_3000_0000, False)
    scene = Scene(columns, 606)
    scene.add_object(box_cells(2, 4, 30, 60, 1000))
    for time in range(2 * columns):
        case.add_column(scene.points(time, drop_tlast=time in (3, 7, 11)))
    case.dram_in = trained_table(columns, 606)

    # repeat a whole beam, step a beam back, and repeat a return
    def repeat(column_number, position):
        points = case.column_points[column_number]
        points.insert(position + 1, [0, 0, points[position][2]])

    repeat(5, 40)
    points = case.column_points[6]
    beams = [p[2] & 0x7F for p in points]
    position = beams.index(51)
    earlier = points[beams.index(50)][2]
    points.insert(position + 1, [0, 0, earlier])
    repeat(12, 70)
    repeat(3, 20)

    # order_error cleared once the last fault is long past; ORDER_ERRORS keeps counting
    index = case.point_index(14, 0)
    case.add_event(index, WRITE, REGISTERS["IRQ_STATUS"], 2)
    case.add_event(index, READ, REGISTERS["IRQ_STATUS"])
    case.add_event(index, READ, REGISTERS["ORDER_ERRORS"])
    return case


def exhaustion_case():
    columns = 8
    case = Case("exhaustion", "speckle that fills all 128 cluster slots", columns,
                0x00_4000_0000, False)
    scene = Scene(columns, 707)
    for time in (2, 3, 4):
        scene.add_speckle(time, 0.95)
    scene.add_object(box_cells(5, 2, 40, 60, 1200))
    for time in range(columns + 3):
        case.add_column(scene.points(time))
    case.dram_in = trained_table(columns, 707)
    # box stream ready 16 cycles in 64, so the closing waits for room
    case.knobs[5] = (64 << 16) | 25
    return case


def merge_case():
    columns = 12
    case = Case("merge", "U-shaped objects merging, an absorbed label in the label line while "
                "slots are reused, multi-return objects, no-return beams inside an object, "
                "objects over every beam blinking out for a column, combs absorbing every even or odd label "
                "in both column phases",
                columns, 0x00_5000_0000, False)
    scene = Scene(columns, 808, vegetation=False)
    scene.add_object(u_cells(2, 3, (20, 30), (50, 62), 1400))
    scene.add_object(u_cells(6, 2, (70, 78), (90, 100), 1000, tail_columns=3))
    scene.add_object(u_cells(11, 2, (10, 16), (24, 30), 800))
    double = box_cells(4, 3, 100, 110, 600, kind="double")
    scene.add_object(double)
    dark = merge_cells(box_cells(14, 4, 40, 70, 1100), box_cells(15, 2, 50, 56, 0, kind="dark"))
    scene.add_object(dark)
    scene.add_returns(17, 40, [700, 740])
    for time in (7, 8, 9, 10):
        scene.add_speckle(time, 0.5)

    # Objects over every beam that blink out for a column in which all beams
    # but one do not arrive, first beam 0 and then beam 127 left as a no-return
    # point, so that the line entry of every beam must be cleared.
    for time in (24, 26, 27, 29):
        scene.add_object(box_cells(time, 1, 0, COLUMN_BEAMS - 1, 1200))
    for time, left in ((25, 0), (28, COLUMN_BEAMS - 1)):
        scene.add_missing(time, set(range(COLUMN_BEAMS)) - {left})
        scene.add_returns(time, left, [0])

    # Combs, once all slots are free: every beam its own label, alternate beams at
    # two ranges; the next column at one of the ranges absorbs every even or every
    # odd label but the lowest, in either column phase. A comb's background comes
    # back one rotation later as a few foreground points that hold slots for three
    # columns, so no comb starts in such a window (the last one starts at 62, not 60).
    combs = [(45, 320, 0), (50, 350, 0), (55, 400, 1), (62, 450, 1)]
    for start, steps, odd in combs:
        for beam in range(COLUMN_BEAMS):
            scene.add_returns(start, beam, [steps + 500 * (beam % 2)])
            scene.add_returns(start + 1, beam, [steps + 500 * odd])

    # Combs that absorb through the other neighbours: every even label through
    # line entry b (odd beams do not arrive in the merge column), every third
    # label through line entry b-1 (ranges in threes), and new labels through
    # the column predecessor, which a label two beams on joins.
    for beam in range(COLUMN_BEAMS):
        scene.add_returns(66, beam, [460 + 500 * (beam % 2)])
        scene.add_returns(71, beam, [700 + 500 * (beam % 3)])
    scene.add_missing(67, range(1, COLUMN_BEAMS, 2))
    for beam in range(0, COLUMN_BEAMS, 2):
        scene.add_returns(67, beam, [460])
    scene.add_missing(72, set(range(COLUMN_BEAMS)) - set(range(1, COLUMN_BEAMS, 3)))
    for beam in range(1, COLUMN_BEAMS, 3):
        scene.add_returns(72, beam, [700])
    scene.add_missing(76, set(range(COLUMN_BEAMS)) - set(range(3, COLUMN_BEAMS, 4)))
    scene.add_missing(77, set(range(COLUMN_BEAMS)) - set(range(1, COLUMN_BEAMS, 4))
                      - set(range(2, COLUMN_BEAMS, 4)))
    for k in range(COLUMN_BEAMS // 4):
        steps = 700 + 200 * (k % 2)
        scene.add_returns(76, 4 * k + 3, [steps])
        scene.add_returns(77, 4 * k + 1, [steps])
        scene.add_returns(77, 4 * k + 2, [steps])
    for time in range(79):
        case.add_column(scene.points(time))
    case.dram_in = trained_table(columns, 808)
    # box stream ready 16 cycles in 96, so merge notices wait across column ends
    case.knobs[5] = (96 << 16) | 17
    return case


def mixture_case():
    columns = 5
    case = Case("mixture", "three unmatched returns against a strong component, weights "
                "adapting at ALPHA 20 with dither, a second component matched under a first "
                "above T, age, variance floor and square at their limits, sparse columns at "
                "every azimuth step, extreme geometry words", columns, 0x00_6000_0000, False)
    table = [0] * (columns * COLUMN_BEAMS)
    strong = pack_record([(5000, 100, 200), (6000, 400, 30), (7000, 400, 20)][:N_COMP], 0)
    adapting = pack_record([(3000, 64, 150), (4000, 64, 99)], 0)
    ageing = pack_record([(2500, 100, 120)], 254)
    floor = pack_record([(5000, 16, 200)], 0)
    wide = pack_record([(8000, 40000, 200)], 0)
    ranked = pack_record([(3000, 64, 220), (4000, 64, 40)], 0)
    for column in range(columns):
        table[column * COLUMN_BEAMS + 10] = strong
        for beam in range(20, 24):
            table[column * COLUMN_BEAMS + beam] = adapting
        table[column * COLUMN_BEAMS + 30] = ageing
        table[column * COLUMN_BEAMS + 31] = floor
        table[column * COLUMN_BEAMS + 32] = wide
        table[column * COLUMN_BEAMS + 33] = ranked
    case.dram_in = table

    # extreme geometry: x, y and z saturate both ways; a range offset that clamps r' to 0
    case.geometry[120] = geometry_word(32767, 32767, 32767, 0)
    case.geometry[121] = geometry_word(-32768, -32768, 32767, 0)
    case.geometry[122] = geometry_word(0, 16384, -32768, -5)

    scene = Scene(columns, 909, vegetation=False, noise_steps=1.0)
    rotations = 52
    sweep = list(range(100, 116))
    keep = {10, 20, 21, 22, 23, 30, 31, 32, 33, 90, 120, 121, 122} | set(sweep)
    for time in range(rotations * columns):
        # every table offset once in the first 256 columns, the quadrant stepping each column
        scene.set_azimuth(time, (((time * 257) & 1023) << 6) | ((time * 37) & 63))
        scene.add_missing(time, set(range(COLUMN_BEAMS)) - keep)
        scene.add_returns(time, 10, [5000 + (time % 3)])
        for beam in range(20, 24):
            scene.add_returns(time, beam, [4000 + (time + beam) % 3 - 1])
        scene.add_returns(time, 30, [0])
        scene.add_returns(time, 31, [5000])
        scene.add_returns(time, 32, [8300 if time % 2 else 7700])
        scene.add_returns(time, 33, [4000])
        near = 3000 + (time * 7919) % 24000
        for beam in sweep:
            scene.add_returns(time, beam, [near + 9 * (beam - sweep[0])])
        scene.add_returns(time, 120, [60000 + (time % 7) * 200])
        scene.add_returns(time, 121, [58000 + (time % 7) * 200])
        scene.add_returns(time, 122, [20000 + (time % 7) * 200])
    scene.add_returns(columns, 10, [2000, 3000, 4000])
    scene.add_returns(2 * columns + 1, 10, [0])
    for time in range(rotations * columns):
        case.add_column(scene.points(time))
    return case


RUNS = [workload_case, startup_case, backpressure_case, dram_slow_case, dram_error_case,
        commit_case, order_case, exhaustion_case, merge_case, mixture_case]


# Files

def hex_lines(words, bits, count=True):
    digits = (bits + 3) // 4
    limit = 1 << bits
    lines = []
    if count:
        lines.append("%0*x" % (digits, len(words)))
    for word in words:
        if not 0 <= word < limit:
            raise ValueError("word 0x%x does not fit %d bits" % (word, bits))
        lines.append("%0*x" % (digits, word))
    return "\n".join(lines) + "\n"


def case_files(case):
    model, events = simulate(case)
    points = [p for column in case.column_points for p in column]
    attribution = model.expected_attribution()
    if attribute_enables(model.fg, model.box, model.enable_marks) != attribution:
        raise RuntimeError("%s: the streams do not attribute as the model does" % case.name)
    table_in = case.dram_in
    table_out = [model.dram.get(case.base + i * 16, 0) for i in range(len(table_in))]
    files = {
        "knobs.hex": hex_lines(case.knobs, 32, count=False),
        "regs.hex": hex_lines([(a << 32) | d for a, d in case.regs()], 64),
        "geom.hex": hex_lines(case.geometry, 64, count=False),
        "points.hex": hex_lines([(idle << 72) | (tlast << 64) | tdata
                                 for idle, tlast, tdata in points], 80),
        "events.hex": hex_lines([(i << 96) | (c << 88) | (g << 64) | (a << 32) | d
                                 for i, c, g, a, d in events], 128),
        "errors.hex": hex_lines([(ch << 56) | (o << 40) | a for ch, o, a in case.errors], 64),
        "dram_in.hex": hex_lines(table_in, 128),
        "dram_out.hex": hex_lines(table_out, 128),
        "fg.hex": hex_lines(model.fg, 64),
        "box.hex": hex_lines(model.box, 128),
        "attr.hex": hex_lines([0 if a is None else a + 1 for a in attribution], 32),
        "counts.hex": hex_lines(model.counts(), 32, count=False),
    }
    kinds = [parse_box_word(w)["kind"] for w in model.box]
    summary = {
        "name": case.name,
        "purpose": case.purpose,
        "columns": case.columns,
        "fired": model.fired_total,
        "points": len(points),
        "fg": len(model.fg),
        "closed": kinds.count(KIND_CLOSED),
        "merges": kinds.count(KIND_MERGE),
        "column_ends": kinds.count(KIND_COLUMN_END),
        "counts": model.counts(),
        "events": len(events),
        "errors": len(case.errors),
    }
    return files, summary


def runs_table(summaries):
    lines = [
        "Runs",
        "====",
        "",
        "Written by ``model/gen_vectors.py``. Counters are the values in ``counts.hex``"
        " (after the last enable).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Run",
        "     - Content",
        "     - COLUMNS",
        "     - Columns fired",
        "     - Points",
        "     - Foreground",
        "     - Closed boxes",
        "     - Merges",
        "     - Unclustered",
        "     - Order errors",
        "     - AXI errors",
    ]
    for s in summaries:
        counts = s["counts"]
        lines += [
            "   * - ``%s``" % s["name"],
            "     - %s" % s["purpose"],
            "     - %d" % s["columns"],
            "     - %d" % s["fired"],
            "     - %d" % s["points"],
            "     - %d" % s["fg"],
            "     - %d" % s["closed"],
            "     - %d" % s["merges"],
            "     - %d" % counts[2],
            "     - %d" % counts[3],
            "     - %d" % counts[4],
        ]
    return "\n".join(lines) + "\n"


def generate():
    outputs = {}
    summaries = []
    for make in RUNS:
        case = make()
        files, summary = case_files(case)
        for name, text in files.items():
            outputs[os.path.join(case.name, name)] = text
        summaries.append(summary)
    outputs["runs.rst"] = runs_table(summaries)
    return outputs, summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="fail when the files in --out differ from the model's")
    parser.add_argument("--out", default=CASES)
    arguments = parser.parse_args()

    outputs, summaries = generate()
    if arguments.check:
        differ = []
        for name, text in sorted(outputs.items()):
            path = os.path.join(arguments.out, name)
            if not os.path.isfile(path):
                differ.append(name + " (missing)")
                continue
            with open(path) as handle:
                if handle.read() != text:
                    differ.append(name)
        for name in differ:
            print("differs: %s" % name)
        print("%d files checked, %d differ" % (len(outputs), len(differ)))
        return 1 if differ else 0

    for name, text in outputs.items():
        path = os.path.join(arguments.out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    for s in summaries:
        print("%-13s points %5d fg %5d closed %4d merges %3d counts %s"
              % (s["name"], s["points"], s["fg"], s["closed"], s["merges"], s["counts"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
