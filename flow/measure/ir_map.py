"""Static IR map at the notch's inner corner (design-review finding DR-16)."""

import csv
import gzip
import math
import os
import re
import struct
import sys
import zlib

import layout_inputs
import results

CORNER_RADIUS_UM = 30.0
DROP_TARGET_PCT = 2.5
MACRO_POWER_W = 0.003
# Input activity of the router's analysis where no workload is read: a
# toggle on one edge in five.
ACTIVITY = 0.2
PIXELS_PER_UM = 2.0
MAXIMUM_PANEL_PIXELS = 360


def supply_voltage():
    """Nominal supply of the typical corner, from its first Liberty file."""
    library = layout_inputs.readable(layout_inputs.setting("TYPICAL_LIB_FILES").split()[0])
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as text:
        for line in text:
            found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if found:
                return float(found.group(1))
    raise SystemExit(f"measure: {library} gives no nom_voltage")


def read_outline(path):
    shapes = {}
    with open(layout_inputs.readable(path)) as rows:
        rows.readline()
        for row in rows:
            name, *box = row.split()
            shapes[name] = [float(value) for value in box]
    if set(shapes) != {"die", "notch"}:
        raise SystemExit(f"measure: {path} lacks the die or the notch")
    return shapes


def read_voltages(path):
    """(x, y, volts) of each pin of a voltage CSV, whose header names x, y and voltage columns."""
    points = []
    with open(layout_inputs.readable(path), newline="") as text:
        rows = csv.reader(text)
        header = [name.strip().lower() for name in next(rows, [])]
        def column(pattern):
            for index, name in enumerate(header):
                if re.match(pattern, name):
                    return index
            raise SystemExit(f"measure: {path} has no column like '{pattern}' in {header}")
        x_index = column(r"x( |_|$)")
        y_index = column(r"y( |_|$)")
        volt_index = column(r"v(oltage)?( |_|$)")
        for row in rows:
            try:
                points.append((float(row[x_index]), float(row[y_index]), float(row[volt_index])))
            except (IndexError, ValueError):
                raise SystemExit(f"measure: {path}: unreadable row {row}")
    if not points:
        raise SystemExit(f"measure: {path} holds no pin voltage")
    return points


# picture
def colour(share):
    """Dark blue through cyan and yellow to red for 0..1; magenta over the limit."""
    if share > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 110)), (0.35, (0, 170, 220)), (0.65, (240, 230, 40)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, outline, drops, limit, corner, worst_points):
    """One panel per supply, side by side, north up, with a colour bar below."""
    die = outline["die"]
    notch = outline["notch"]
    scale = min(PIXELS_PER_UM, MAXIMUM_PANEL_PIXELS / (die[2] - die[0]))
    panel_width = int(math.ceil((die[2] - die[0]) * scale))
    panel_height = int(math.ceil((die[3] - die[1]) * scale))
    gap = 8
    bar = 12
    width = panel_width * len(drops) + gap * (len(drops) - 1)
    height = panel_height + gap + bar
    pixels = [(255, 255, 255)] * (width * height)

    def put(x, y, value):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = value

    for panel, net in enumerate(sorted(drops)):
        left = panel * (panel_width + gap)
        def to_pixel(x_um, y_um):
            return (left + int((x_um - die[0]) * scale), panel_height - 1 - int((y_um - die[1]) * scale))
        for y in range(panel_height):
            for x in range(panel_width):
                put(left + x, y, (45, 45, 45))
        # Notch: no cell, wire or strap of the block
        x_low, y_high = to_pixel(notch[0], notch[1])
        x_high, y_low = to_pixel(notch[2] - 1e-6, notch[3] - 1e-6)
        for y in range(y_low, y_high + 1):
            for x in range(x_low, x_high + 1):
                put(x, y, (150, 150, 150))
        # Worst drop of each pixel and its neighbours, so that rows of pins read as areas
        worst = {}
        for x_um, y_um, drop in drops[net]:
            x, y = to_pixel(x_um, y_um)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (x + dx, y + dy)
                    if drop > worst.get(key, -1.0):
                        worst[key] = drop
        for (x, y), drop in worst.items():
            if left <= x < left + panel_width and 0 <= y < panel_height:
                put(x, y, colour(drop / limit))
        # Circle of 30 um round the inner corner, and the worst pin within it
        centre_x, centre_y = to_pixel(*corner)
        radius = CORNER_RADIUS_UM * scale
        for step in range(720):
            angle = step * math.pi / 360
            put(int(centre_x + radius * math.cos(angle)), int(centre_y + radius * math.sin(angle)), (255, 255, 255))
        if worst_points.get(net):
            x, y = to_pixel(*worst_points[net])
            for offset in range(-4, 5):
                put(x + offset, y, (0, 0, 0))
                put(x, y + offset, (0, 0, 0))
    for x in range(width):
        for y in range(panel_height + gap, height):
            put(x, y, colour(x / (width - 1)))
    write_png(path, width, height, pixels)


def main():
    work = os.path.join(layout_inputs.measure_dir(), "ir")
    figures = results.Figures("ir_map")
    odb = layout_inputs.database("6_final")
    def_file = layout_inputs.database("6_final", "def")

    outline_file = os.path.join(work, "outline.tsv")
    layout_inputs.run_router("outline.tcl", {"MEASURE_DATABASE": odb, "MEASURE_OUTPUT": outline_file},
                             os.path.join(work, "outline.log"))
    outline = read_outline(outline_file)
    notch = outline["notch"]
    # The L's inner corner is the notch's south-west corner.
    corner = (notch[0], notch[1])
    supply = supply_voltage()
    limit = supply * DROP_TARGET_PCT / 100.0

    signoff_folder = os.path.join(layout_inputs.setting("MEASURE_SIGNOFF_DIR"), "ir")
    signoff_files = [os.path.join(signoff_folder, f"{net}.voltage.csv") for net in ("VDD", "VSS")]
    if all(os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(def_file) for path in signoff_files):
        voltage_files = dict(zip(("VDD", "VSS"), signoff_files))
        origin = "sign-off's pin voltages"
    else:
        spef, parasitics = layout_inputs.final_parasitics("TT")
        layout_inputs.run_router("ir_grid.tcl", {
            "MEASURE_DATABASE": odb, "MEASURE_PARASITICS": spef, "MEASURE_SUPPLY_VOLTAGE": supply,
            "MEASURE_MACRO_POWER": MACRO_POWER_W, "MEASURE_ACTIVITY": ACTIVITY, "MEASURE_OUTPUT": work,
        }, os.path.join(work, "ir_grid.log"))
        voltage_files = {net: os.path.join(work, f"{net}.voltage.csv") for net in ("VDD", "VSS")}
        origin = f"router's analysis, TT {supply:g} V, {MACRO_POWER_W * 1e3:g} mW per macro, activity {ACTIVITY:g}, {parasitics}"
        figures.notes.append("power from a global input activity, not from a workload: an estimate")

    drops = {}
    worst_points = {}
    for net, path in voltage_files.items():
        points = read_voltages(path)
        if net == "VDD":
            drops[net] = [(x, y, supply - volts) for x, y, volts in points]
        else:
            drops[net] = [(x, y, volts) for x, y, volts in points]
        near = [(drop, x, y) for x, y, drop in drops[net]
                if math.hypot(x - corner[0], y - corner[1]) <= CORNER_RADIUS_UM]
        source = f"6_final.odb, {origin}"
        if not near:
            figures.missing(f"ir.{net}.corner_drop", "%", source, DROP_TARGET_PCT, "no pin within 30 um of the inner corner")
            continue
        drop, x, y = max(near)
        worst_points[net] = (x, y)
        figures.add(f"ir.{net}.corner_drop", drop / supply * 100.0, "%", source, at_most=DROP_TARGET_PCT, digits=2)
        figures.add(f"ir.{net}.corner_drop_mv", drop * 1e3, "mV", source, digits=2)
        figures.add(f"ir.{net}.corner_pins", len(near), "pins", source, digits=0)
        overall = max(value for _, _, value in drops[net])
        figures.add(f"ir.{net}.worst_drop", overall / supply * 100.0, "%", source, digits=2)
        figures.details[net] = {"corner_um": corner, "worst_near_corner_um": [x, y], "worst_near_corner_mv": drop * 1e3,
                                "worst_mv": overall * 1e3, "pins": len(points)}

    picture = os.path.join(layout_inputs.measure_dir(), "ir_map.png")
    draw_map(picture, outline, drops, limit, corner, worst_points)
    figures.notes.append(f"inner corner at ({corner[0]:g}, {corner[1]:g}) um; picture {picture}: VDD left, VSS right, "
                         f"colour from 0 (dark blue) to {limit * 1e3:.1f} mV (red), magenta over; "
                         "notch grey, 30 um circle white, worst pin near the corner a black cross")
    layout_inputs.check_unchanged()
    return figures.write(layout_inputs.measure_dir())


if __name__ == "__main__":
    sys.exit(main())
