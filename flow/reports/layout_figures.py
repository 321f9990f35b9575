#!/usr/bin/env python3
"""Figures of the placed layout: utilization over the L, SLVT share, congestion at
the inner corner, placed timing and scan chains."""

import argparse
import csv
import json
import pathlib
import re
import sys

import layout_db

CORNER_WINDOW_UM = 30.0


def lef_files(platform):
    folder = pathlib.Path(platform) / "lef"
    return sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + [
        folder / "fakeram7_128x64.lef", folder / "fakeregfile_128x64.lef"]


SPARE_PREFIX = "spare_"


def cell_figures(design, masters, notch):
    # Spare cells (flow/stages/3_spares.tcl) are counted apart: "cells" and
    # "cell_area_um2" are the design's; utilization and the SLVT share are
    # over every placed cell, spares included.
    placed_logic = [component for component in design.components.values()
                    if not masters[component.master].kind.startswith(("CORE WELLTAP", "ENDCAP", "BLOCK"))]
    logic = [component for component in placed_logic if not component.name.startswith(SPARE_PREFIX)]
    spares = [component for component in placed_logic if component.name.startswith(SPARE_PREFIX)]
    taps = [component for component in design.components.values()
            if masters[component.master].kind.startswith(("CORE WELLTAP", "ENDCAP"))]
    macros = [component for component in design.components.values()
              if masters[component.master].kind.startswith("BLOCK")]
    flavours = {"SL": 0, "L": 0, "R": 0}
    for component in placed_logic:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component.master)
        if match:
            flavours[match.group(1)] += 1
    xs = [row[0] for row in design.rows] + [row[0] + row[2] for row in design.rows]
    ys = sorted({row[1] for row in design.rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    core = (min(xs), ys[0], max(xs), ys[-1] + row_height)
    core_l = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    logic_area = sum(masters[component.master].area for component in logic)
    spare_area = sum(masters[component.master].area for component in spares)
    tap_area = sum(masters[component.master].area for component in taps)
    macro_area = sum(masters[component.master].area for component in macros)
    return {
        "cells": len(logic),
        "cell_area_um2": round(logic_area, 1),
        "spare_cells": len(spares),
        "spare_area_um2": round(spare_area, 2),
        "spare_share_pct": round(100.0 * spare_area / max(logic_area, 1e-9), 2),
        "placed_cells": len(placed_logic),
        "macro_area_um2": round(macro_area, 1),
        "core_l_area_um2": round(core_l, 1),
        "utilization_l_pct": round(100.0 * (logic_area + spare_area + macro_area) / core_l, 2),
        "utilization_l_with_taps_pct": round(100.0 * (logic_area + spare_area + macro_area + tap_area) / core_l, 2),
        "slvt_cells": flavours["SL"],
        "lvt_cells": flavours["L"],
        "rvt_cells": flavours["R"],
        "slvt_share_pct": round(100.0 * flavours["SL"] / max(1, len(placed_logic)), 2),
    }


def congestion_figures(table, notch):
    """Heat map gcells: usage in percent, in a window at the inner corner and over the L."""
    corner_x, corner_y = notch[0], notch[1]
    window = (corner_x - CORNER_WINDOW_UM, corner_y - CORNER_WINDOW_UM,
              corner_x + CORNER_WINDOW_UM, corner_y + CORNER_WINDOW_UM)
    everywhere, at_corner = [], []
    with open(table) as handle:
        for row in csv.reader(handle):
            if not row or not re.match(r"^[0-9.]", row[0]):
                continue
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
            box = (x0, y0, x1, y1)
            if layout_db.overlaps(box, notch):
                continue
            everywhere.append(value)
            if layout_db.overlaps(box, window):
                at_corner.append(value)
    if not everywhere:
        raise layout_db.LayoutReadError(f"{table}: no gcells")

    def summary(values):
        ordered = sorted(values)
        return {
            "gcells": len(values),
            "mean_pct": round(sum(values) / len(values), 1),
            "p90_pct": round(ordered[int(0.9 * (len(ordered) - 1))], 1),
            "max_pct": round(ordered[-1], 1),
            "over_100_pct": sum(1 for value in values if value > 100.0),
        }

    return {"window_um": CORNER_WINDOW_UM, "corner": summary(at_corner), "whole_l": summary(everywhere)}


def overflow_figures(report, notch):
    """Gcells of the router's trial that exceed their adjusted capacity."""
    window = (notch[0] - CORNER_WINDOW_UM, notch[1] - CORNER_WINDOW_UM,
              notch[0] + CORNER_WINDOW_UM, notch[1] + CORNER_WINDOW_UM)
    total = corner = 0
    text = pathlib.Path(report).read_text()
    for match in re.finditer(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text):
        box = tuple(float(value) for value in match.groups())
        total += 1
        if layout_db.overlaps(box, window):
            corner += 1
    return {"overflow_gcells": total, "overflow_gcells_corner": corner}


def worst_path(report):
    """The first path of the report, up to its slack."""
    text = pathlib.Path(report).read_text()
    start = text.find("Startpoint:")
    end = text.find("slack (", start)
    if start < 0 or end < 0:
        raise layout_db.LayoutReadError(f"{report}: no path")
    return text[start:text.find("\n", end) + 1]


def timing_figures(report):
    text = pathlib.Path(report).read_text()
    worst = re.search(r"worst slack max (-?[0-9.]+)", text)
    total = re.search(r"tns max (-?[0-9.]+)", text)
    if not worst or not total:
        raise layout_db.LayoutReadError(f"{report}: no worst slack or TNS")
    return {"setup_wns_ps": float(worst.group(1)), "setup_tns_ps": float(total.group(1))}


def ir_figures(log):
    """Worst static drop of each rail from the router's estimate."""
    text = pathlib.Path(log).read_text()
    drops = dict(re.findall(r"Net\s+: (\w+)\n(?:.*\n)*?Percentage drop\s+: ([0-9.]+) %", text))
    if set(drops) != {"VDD", "VSS"}:
        raise layout_db.LayoutReadError(f"{log}: no drop for both rails")
    unjoined = re.findall(r"Net (\w+): (\d+) pin\(s\) of blocks have metal that no wire or via joins", text)
    return {"ir_drop_pct": {net: float(value) for net, value in drops.items()},
            "macro_pins_partly_unjoined": {net: int(count) for net, count in unjoined}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout = pathlib.Path(arguments.layout)
    out = pathlib.Path(arguments.out)

    try:
        masters = layout_db.read_lef(lef_files(arguments.platform))
        placed = layout_db.read_def(layout / "3_place.def")
        notch, _ = layout_db.notch_from(placed)
        figures = {
            "die_um": placed.die,
            "notch_um": notch,
            "placement": cell_figures(placed, masters, notch),
            "timing_place": timing_figures(layout / "3_place_timing.rpt"),
            "timing_route_trial": timing_figures(layout / "3_route_trial_timing.rpt"),
            "congestion": congestion_figures(out / "congestion.csv", notch),
            "route_trial": overflow_figures(layout / "3_route_trial_congestion.rpt", notch),
            "ir_estimate": ir_figures(out / "ir_estimate.log"),
        }
        chains = re.findall(r"scan_stitch: (chain .*)", (layout / "3_scan_stitch.log").read_text())
        if not chains:
            raise layout_db.LayoutReadError("3_scan_stitch.log: no chains")
        figures["scan_chains"] = chains
        excerpt = worst_path(layout / "3_place_timing.rpt")
    except (OSError, layout_db.LayoutReadError, ValueError) as error:
        print(f"layout_figures: {error}", file=sys.stderr)
        return 1

    (out / "layout_figures.json").write_text(json.dumps(figures, indent=2) + "\n")
    (out / "timing_excerpt.txt").write_text(excerpt)
    placement = figures["placement"]
    corner = figures["congestion"]["corner"]
    whole = figures["congestion"]["whole_l"]
    lines = [
        f"die {placed.die[2]:.2f} x {placed.die[3]:.2f} um, notch from ({notch[0]:.2f}, {notch[1]:.2f})",
        f"cells {placement['cells']}, area {placement['cell_area_um2']} um2, macros {placement['macro_area_um2']} um2",
        f"spares {placement['spare_cells']} cells, {placement['spare_area_um2']} um2, "
        f"{placement['spare_share_pct']}% of the design's cell area (counted apart)",
        f"utilization over the L's core {placement['utilization_l_pct']}% "
        f"({placement['utilization_l_with_taps_pct']}% with taps), core {placement['core_l_area_um2']} um2",
        f"SLVT {placement['slvt_cells']} of {placement['placed_cells']} placed cells (spares included), "
        f"{placement['slvt_share_pct']}% "
        f"(LVT {placement['lvt_cells']}, RVT {placement['rvt_cells']})",
        f"setup at SS after placement: WNS {figures['timing_place']['setup_wns_ps']} ps, "
        f"TNS {figures['timing_place']['setup_tns_ps']} ps",
        f"setup at SS on the trial global route: WNS {figures['timing_route_trial']['setup_wns_ps']} ps, "
        f"TNS {figures['timing_route_trial']['setup_tns_ps']} ps",
        f"congestion within {CORNER_WINDOW_UM:.0f} um of the inner corner: mean {corner['mean_pct']}%, "
        f"90th percentile {corner['p90_pct']}%, max {corner['max_pct']}%, {corner['over_100_pct']} of "
        f"{corner['gcells']} gcells over 100%",
        f"congestion over the L: mean {whole['mean_pct']}%, 90th percentile {whole['p90_pct']}%, "
        f"max {whole['max_pct']}%, {whole['over_100_pct']} of {whole['gcells']} gcells over 100%",
        f"router's trial: {figures['route_trial']['overflow_gcells']} gcells over adjusted capacity, "
        f"{figures['route_trial']['overflow_gcells_corner']} of them at the inner corner",
        f"static IR estimate at 0.63 V, 3 mW a macro, fed over the M9 pins: "
        f"VDD {figures['ir_estimate']['ir_drop_pct']['VDD']}%, VSS {figures['ir_estimate']['ir_drop_pct']['VSS']}%"
        + (f"; macro supply pins with unjoined metal: {figures['ir_estimate']['macro_pins_partly_unjoined']}"
           if figures['ir_estimate']['macro_pins_partly_unjoined'] else ""),
    ] + chains
    (out / "layout_figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
