"""Tables of the scan-enable study (runs/scan-enable-study.rst) from the facts
of facts.py, OpenRCX of the final database and the stages' estimates.
Population as measure-wirecap's: signal nets routed over 20 um whose driver
and loads are the same in the placed and the final database.

python3 report.py --placed P.json --final F.json --rcx 6_final.spef
  --placement 3_place_estimate.spef --global-route 5_global_route_estimate.spef
  --lengths PREFIX [--variant NAME=SPEF ...] --out TABLES.rst"""

import argparse
import math
import os
import statistics
import sys
import json

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import spef  # noqa: E402

MINIMUM_LENGTH_UM = 20.0


def split_capacitance(path):
    """Net -> (total, ground, coupling) in fF, from a SPEF file's *CAP lines."""
    names, nets = {}, {}
    scale, section, net = None, None, None
    total = ground = coupling = 0.0
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * spef.CAPACITANCE_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                if net is not None:
                    nets[net] = (total, ground * scale, coupling * scale)
                fields = line.split()
                net = names.get(fields[1], spef.plain_name(fields[1]))
                total, ground, coupling, section = float(fields[2]) * scale, 0.0, 0.0, None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN", "*PORTS")):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = spef.plain_name(fields[1].strip())
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
    if net is not None:
        nets[net] = (total, ground * scale, coupling * scale)
    if scale is None or not nets:
        raise SystemExit(f"study: {path} gives no capacitance unit or no net")
    return nets


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def median(values):
    return statistics.median(values) if values else float("nan")


def classify(fact):
    if fact["tree_level"] >= 0:
        return "scan-enable leaf" if fact["loads"] > fact.get("repeater_loads", 0) else "scan-enable inner"
    if fact["si_loads"] > 0 and fact["loads"] > fact["si_loads"]:
        return "chain link, functional load"
    if fact["si_loads"] > 0:
        return "chain link"
    return "other"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("placed", "final", "rcx", "placement", "global-route", "lengths", "out"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--variant", action="append", default=[])
    arguments = parser.parse_args()

    placed = json.load(open(arguments.placed))
    final = json.load(open(arguments.final))
    rcx = split_capacitance(arguments.rcx)
    rcx_pins = spef.read_nets(arguments.rcx)
    estimate = spef.read_nets(arguments.placement)
    global_route = spef.read_nets(arguments.global_route)
    steiner_h = spef.read_nets(arguments.lengths + "_h.spef")
    steiner_v = spef.read_nets(arguments.lengths + "_v.spef")

    # leaf or inner: a tree net whose every load is a tree buffer is inner
    tree_nets = {name for name, fact in final.items() if fact["tree_level"] >= 0}
    for name, fact in final.items():
        if fact["tree_level"] >= 0:
            fact["repeater_loads"] = 0
    drivers = {fact["driver"].rsplit(":", 1)[0]: name for name, fact in final.items() if fact["driver"]}
    for name in tree_nets:
        for pin in final[name]["pins"]:
            instance = pin.rsplit(":", 1)[0]
            if drivers.get(instance) in tree_nets:
                final[name]["repeater_loads"] += 1

    rows = []
    for name, fact in final.items():
        layers = fact.get("layers")
        if not layers:
            continue
        length = sum(layers.values())
        if length <= MINIMUM_LENGTH_UM or name not in estimate or name not in rcx_pins or name not in placed:
            continue
        if estimate[name][1] != rcx_pins[name][1]:
            continue
        total, ground, coupling = rcx[name]
        steiner = steiner_h.get(name, (0,))[0] + steiner_v.get(name, (0,))[0]
        moves = [abs(x - placed[name]["pins"][pin][0]) + abs(y - placed[name]["pins"][pin][1])
                 for pin, (x, y) in fact["pins"].items() if pin in placed[name]["pins"]]
        driver_distance = None
        if fact["driver_place"]:
            driver_distance = abs(fact["driver_place"][0] - fact["centroid"][0]) + abs(fact["driver_place"][1] - fact["centroid"][1])
        rows.append({
            "net": name, "class": classify(fact), "loads": fact["loads"], "m2_share": fact["m2_share"],
            "error": (estimate[name][0] - total) / total * 100.0,
            "gr_error": (global_route[name][0] - total) / total * 100.0 if name in global_route else None,
            "length": length, "steiner": steiner, "estimate": estimate[name][0], "total": total,
            "ground": ground, "coupling": coupling, "low": layers.get("M2", 0) + layers.get("M3", 0),
            "vias": fact["vias"], "beside": fact["beside_share"], "density": fact["density"],
            "move": median(moves) if moves else 0.0,
            "resized": fact["driver_master"] != placed[name]["driver_master"],
            "span": fact["span_um"], "driver_distance": driver_distance,
        })
    if not rows:
        raise SystemExit("study: no net in the population")

    def figures(selection):
        errors = [abs(row["error"]) for row in selection]
        routed = sum(row["length"] for row in selection)
        return [len(selection), f"{percentile(errors, 0.5):.1f}", f"{percentile(errors, 0.9):.1f}",
                f"{median([row['error'] for row in selection]):+.1f}",
                f"{median([row['length'] / row['steiner'] for row in selection if row['steiner'] > 0]):.3f}",
                f"{median([row['estimate'] / row['steiner'] for row in selection if row['steiner'] > 0]):.3f}",
                f"{median([row['total'] / row['length'] for row in selection]):.3f}",
                f"{median([row['ground'] / row['length'] for row in selection]):.3f}",
                f"{median([row['coupling'] / row['length'] for row in selection]):.3f}",
                f"{median([row['beside'] for row in selection]):.2f}",
                f"{median([row['density'] for row in selection]):.1f}",
                f"{sum(row['low'] for row in selection) / routed * 100:.0f}",
                f"{sum(row['vias'] for row in selection) / routed:.2f}",
                f"{median([row['move'] for row in selection]):.2f}",
                sum(row["resized"] for row in selection)]

    classes = ["scan-enable leaf", "scan-enable inner", "chain link, functional load", "chain link", "other"]
    groups = [("all", rows)] + [(name, [row for row in rows if row["class"] == name]) for name in classes]
    groups.append(("other, 21 to 40 loads", [row for row in rows if row["class"] == "other" and 21 <= row["loads"] <= 40]))
    groups.append(("other, M2 pin loads 75% and more", [row for row in rows if row["class"] == "other" and row["m2_share"] >= 0.75]))
    out = ["Classes", "-------", ""]
    out.append(table(["class", "nets", "median", "p90", "signed", "routed/Steiner", "estimate fF/um",
                      "OpenRCX fF/um", "ground", "coupling", "beside", "density", "M2+M3 %", "vias/um",
                      "pin move um", "resized"],
                     [[name] + figures(selection) for name, selection in groups if selection]))

    def binned(title, key, edges):
        lines = [title, "-" * len(title), ""]
        body = []
        for low, high in zip(edges, edges[1:]):
            for label, pick in (("scan-enable", lambda row: row["class"].startswith("scan-enable")),
                                ("others", lambda row: not row["class"].startswith("scan-enable"))):
                selection = [row for row in rows if low <= key(row) < high and pick(row)]
                if len(selection) >= 10:
                    # per um: the estimate over the Steiner length, OpenRCX over the routed one
                    body.append([f"{low:g} to {high:g}", label, len(selection),
                                 f"{median([row['error'] for row in selection]):+.1f}",
                                 f"{percentile([abs(row['error']) for row in selection], 0.9):.1f}",
                                 f"{median([row['coupling'] / row['total'] for row in selection]):.2f}",
                                 f"{median([row['estimate'] / row['steiner'] for row in selection if row['steiner'] > 0]):.3f}",
                                 f"{median([row['total'] / row['length'] for row in selection]):.3f}"])
        lines.append(table(["bin", "nets", "count", "signed", "p90", "coupling share", "estimate fF/um",
                            "OpenRCX fF/um"], body))
        return lines

    out += binned("By other nets' wire density (um/um2)", lambda row: row["density"], [0, 3, 4, 5, 6, 7, 8, 9, 11, 100])
    out += binned("By share of loads on M2 pin bars", lambda row: row["m2_share"], [0, 0.01, 0.25, 0.5, 0.75, 1.01])

    # tree shape, over every tree net of the final database
    leaves = [fact for name, fact in final.items() if fact["tree_level"] >= 0 and fact["loads"] > fact["repeater_loads"]]
    inner = [fact for name, fact in final.items() if fact["tree_level"] >= 0 and fact["loads"] == fact["repeater_loads"]]
    distances = [abs(fact["driver_place"][0] - fact["centroid"][0]) + abs(fact["driver_place"][1] - fact["centroid"][1])
                 for fact in leaves if fact["driver_place"]]
    sinks = [fact["loads"] - fact["repeater_loads"] for fact in leaves]
    out += ["Tree shape (final database)", "---------------------------", ""]
    out.append(table(["figure", "value"], [
        ["tree nets", len(leaves) + len(inner)], ["leaf nets", len(leaves)], ["inner nets", len(inner)],
        ["levels", max(fact["tree_level"] for fact in leaves + inner) + 1],
        ["SE pins", sum(fact["se_loads"] for fact in leaves)],
        ["sinks per leaf, median / p90 / max", f"{median(sinks):g} / {percentile(sinks, 0.9):g} / {max(sinks)}"],
        ["leaf span, median / p90 (um)", f"{median([f['span_um'] for f in leaves]):.1f} / {percentile([f['span_um'] for f in leaves], 0.9):.1f}"],
        ["leaf driver to load centroid, median / p90 (um)", f"{median(distances):.1f} / {percentile(distances, 0.9):.1f}"],
    ]))

    if arguments.variant:
        out += ["Estimate variants", "-----------------", ""]
        body = []
        for variant in arguments.variant:
            label, _, path = variant.partition("=")
            other = spef.read_nets(path)
            line = [label]
            for name, selection in [("all", rows)] + [(name, [row for row in rows if row["class"] == name]) for name in
                                                      ("scan-enable leaf", "chain link, functional load", "other")]:
                errors = [(other[row["net"]][0] - row["total"]) / row["total"] * 100 for row in selection if row["net"] in other]
                line.append(f"{percentile([abs(e) for e in errors], 0.5):.1f} / {percentile([abs(e) for e in errors], 0.9):.1f} ({median(errors):+.1f})")
            body.append(line)
        out.append(table(["estimate", "all", "scan-enable leaf", "chain link, functional load", "other"], body))

    with open(arguments.out, "w") as target:
        target.write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
