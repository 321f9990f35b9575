"""Tables of the widenings study (runs/widenings-study.rst) from study.py's
tries: the placement forecast's error over measure-wirecap's population,
its excess per um against OpenRCX by other nets' wire density, and what
each file does to the router's extraction, layer by layer.

python3 tables.py --work DIR --facts 6_final_facts.json --steiner PREFIX NAME ...

The first NAME is the reference (no widening). Writes DIR/tables.rst."""

import argparse
import filecmp
import json
import os
import statistics
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import layout_inputs  # noqa: E402
import results  # noqa: E402
import spef  # noqa: E402
import wirecap  # noqa: E402

# Bins of other nets' wire, um per um2, as runs/scan-enable-study.rst took them
DENSITY_EDGES = [0, 3, 4, 5, 6, 7, 8, 9, 11, 100]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def population(estimate, reference, lengths):
    """measure-wirecap's: signal nets routed over 20 um in 6_final, in the
    estimate, with the same pins in both."""
    return [name for name, (kind, length) in sorted(lengths.items())
            if kind == "SIGNAL" and length > wirecap.MINIMUM_LENGTH_UM and name in estimate
            and name in reference and estimate[name][1] == reference[name][1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--steiner", required=True)
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    parasitics = os.path.join(arguments.work, "measure", "parasitics")
    reference = spef.read_nets(os.path.join(parasitics, "6_final.spef"))
    # routed length and type of each net of 6_final, as wirecap.py read them
    lengths = {}
    with open(layout_inputs.readable(os.path.join(parasitics, "6_final_nets.tsv"))) as rows:
        next(rows)
        for row in rows:
            name, kind, length = row.rstrip("\n").split("\t")
            lengths[name.replace("\\", "")] = (kind, float(length))
    facts = json.load(open(arguments.facts))
    steiner_h = spef.read_nets(arguments.steiner + "_h.spef")
    steiner_v = spef.read_nets(arguments.steiner + "_v.spef")

    def folder(name):
        return os.path.join(arguments.work, "tries", name)

    first = arguments.names[0]
    first_router = spef.read_nets(os.path.join(folder(first), "6_final_router.spef"))
    forecast_rows, density_rows, excess_rows, router_rows = [], [], [], []
    for name in arguments.names:
        widenings = open(os.path.join(folder(name), "widenings.txt")).read().split("\n")
        widenings = "; ".join(line.strip() for line in widenings if line.strip() and not line.startswith("#")) or "none"
        estimate_path = os.path.join(folder(name), "3_place_estimate.spef")
        estimate = spef.read_nets(estimate_path)
        nets = population(estimate, reference, lengths)
        signed = {net: (estimate[net][0] - reference[net][0]) / reference[net][0] * 100.0 for net in nets}
        errors = [abs(value) for value in signed.values()]
        median, p90 = results.percentile(errors, 0.5), results.percentile(errors, 0.9)
        # the same figures as measure-wirecap's own, or the population differs
        measured = {row["name"]: row["value"] for row in json.load(open(os.path.join(folder(name), "wirecap.json")))["figures"]}
        if (round(median, 1), round(p90, 1)) != (measured["wirecap.placement.median_error"], measured["wirecap.placement.p90_error"]):
            raise SystemExit(f"tables: {name}: {median:.1f} / {p90:.1f} against wirecap's "
                             f"{measured['wirecap.placement.median_error']} / {measured['wirecap.placement.p90_error']}")
        same = filecmp.cmp(estimate_path, os.path.join(folder(first), "3_place_estimate.spef"), shallow=False)
        forecast_rows.append([name, widenings, len(nets), f"{median:.1f}", f"{p90:.1f}",
                              f"{results.percentile(list(signed.values()), 0.5):+.1f}", "yes" if same else "no"])

        # excess per um: the estimate over the Steiner length, OpenRCX over the routed one
        excess = [name]
        for low, high in zip(DENSITY_EDGES, DENSITY_EDGES[1:]):
            selection = [net for net in nets if net in facts and "density" in facts[net]
                         and low <= facts[net]["density"] < high
                         and steiner_h.get(net, (0,))[0] + steiner_v.get(net, (0,))[0] > 0]
            forecast = statistics.median(estimate[net][0] / (steiner_h.get(net, (0,))[0] + steiner_v.get(net, (0,))[0])
                                         for net in selection)
            extracted = statistics.median(reference[net][0] / lengths[net][1] for net in selection)
            excess.append(f"{forecast - extracted:+.3f}")
            if name == first:
                density_rows.append([f"{low:g} to {high:g}", len(selection), f"{forecast:.3f}", f"{extracted:.3f}",
                                     f"{forecast - extracted:+.3f}",
                                     f"{statistics.median(signed[net] for net in selection):+.1f}"])
        excess_rows.append(excess)

        # the router's extraction with the same file, against the reference try:
        # least squares of each net's change on its routed length per layer
        router = spef.read_nets(os.path.join(folder(name), "6_final_router.spef"))
        fitted = [net for net in nets if net in router and net in first_router and facts.get(net, {}).get("layers")]
        lengths_by_layer = numpy.array([[facts[net]["layers"].get(layer, 0.0) for layer in LAYERS] for net in fitted])
        change = numpy.array([router[net][0] - first_router[net][0] for net in fitted])
        per_um, *_ = numpy.linalg.lstsq(lengths_by_layer, change, rcond=None)
        relative = [(router[net][0] - first_router[net][0]) / first_router[net][0] * 100.0 for net in fitted]
        router_rows.append([name] + [f"{value * 1000:+.1f}" for value in per_um]
                           + [f"{statistics.median(relative):+.2f}", f"{max(relative):+.1f}",
                              sum(1 for value in relative if abs(value) > 1e-6)])

    header = ["try", "widenings", "nets", "median %", "p90 %", "signed %", "forecast as reference"]
    out = ["Placement forecast against OpenRCX", "", table(header, forecast_rows)]
    bins = [f"{low:g}-{high:g}" for low, high in zip(DENSITY_EDGES, DENSITY_EDGES[1:])]
    out += ["Excess by density, reference try", "",
            table(["density um/um2", "nets", "forecast fF/um", "OpenRCX fF/um", "excess fF/um", "signed %"], density_rows)]
    out += ["Excess by density, each try (fF/um)", "",
            table(["try"] + bins, excess_rows)]
    out += ["Router's extraction of 6_final, change against the reference try", "",
            table(["try"] + [f"{layer} 1e-3 fF/um" for layer in LAYERS] + ["median %", "max %", "nets changed"],
                  router_rows)]
    text = "\n".join(out)
    with open(os.path.join(arguments.work, "tables.rst"), "w") as target:
        target.write(text)
    print(text)


if __name__ == "__main__":
    main()
