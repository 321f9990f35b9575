"""Per-layer RC table of the flow's estimates, fitted to OpenRCX on one routed run.

python3 fit_rc.py --run NAME --lengths 6_final_layers.tsv --extracted 6_final.spef \
    --placement-h 3_place_h.spef --placement-v 3_place_v.spef --kit setRC.tcl --out rc_table.tcl
"""

import argparse
import os
import re
import sys

import numpy

MINIMUM_LENGTH_UM = 20.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
RESISTANCE_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"fit_rc: cannot read {path}")
    return path


def read_spef(path):
    """Map of net to (total capacitance in fF, summed resistance in kohm)."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(readable(path), encoding="ascii", errors="replace") as spef:
        if not spef.readline().startswith("*SPEF"):
            sys.exit(f"fit_rc: {path} is not a SPEF file")
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_scale = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                r_scale = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "names" and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                elif section != "names":
                    section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    if c_scale is None or r_scale is None or not nets:
        sys.exit(f"fit_rc: {path} gives no *C_UNIT, *R_UNIT or *D_NET")
    return {name: (c * c_scale, r * r_scale) for name, (c, r) in nets.items()}


def read_lengths(path):
    """Map of signal net to (per-layer lengths in um, via count)."""
    table = {}
    with open(readable(path)) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        missing = [layer for layer in SIGNAL_LAYERS if layer not in header]
        if header[:3] != ["net", "type", "vias"] or missing:
            sys.exit(f"fit_rc: {path} is not a layer length table (missing {missing})")
        columns = [header.index(layer) for layer in SIGNAL_LAYERS]
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            table[fields[0].replace("\\", "")] = (fields[1], [float(fields[i]) for i in columns], int(fields[2]))
    if not table:
        sys.exit(f"fit_rc: {path} holds no net")
    return table


def relative_fit(columns, target):
    """Least squares of the relative error: each net weighs by 1/target."""
    matrix = numpy.array(columns, dtype=float) / numpy.array(target)[:, None]
    values, *_ = numpy.linalg.lstsq(matrix, numpy.ones(len(target)), rcond=None)
    return values


def error_figures(estimate, target):
    errors = numpy.abs(numpy.array(estimate) / numpy.array(target) - 1.0) * 100.0
    return numpy.percentile(errors, 50), numpy.percentile(errors, 90)


def best_scale(estimate, target):
    """Scale that gives the least 90th-percentile error, near 1."""
    ratios = numpy.array(estimate) / numpy.array(target)
    scales = numpy.linspace(0.8, 1.25, 451)
    p90 = [numpy.percentile(numpy.abs(scale * ratios - 1.0), 90) for scale in scales]
    return scales[int(numpy.argmin(p90))]


def kit_line(path, pattern):
    with open(readable(path)) as lines:
        for line in lines:
            if re.match(pattern, line):
                return line.strip()
    sys.exit(f"fit_rc: {path} has no line like '{pattern}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--placement-h", required=True)
    parser.add_argument("--placement-v", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lengths = read_lengths(arguments.lengths)
    extracted = read_spef(arguments.extracted)

    # Layers: signal nets over 20 um
    signal = [net for net, (kind, layer_lengths, _) in lengths.items()
              if kind == "SIGNAL" and sum(layer_lengths) > MINIMUM_LENGTH_UM and net in extracted]
    if len(signal) < 100:
        sys.exit(f"fit_rc: only {len(signal)} signal nets over 20 um are in both inputs")
    rows = [lengths[net][1] for net in signal]
    layer_c = relative_fit(rows, [extracted[net][0] for net in signal])
    layer_r = relative_fit(rows, [extracted[net][1] for net in signal])
    routed_c = [float(numpy.dot(row, layer_c)) for row in rows]
    layer_figures = error_figures(routed_c, [extracted[net][0] for net in signal])

    # Clock nets: one value over their routed length
    clock = [net for net, (kind, layer_lengths, _) in lengths.items()
             if kind == "CLOCK" and sum(layer_lengths) > MINIMUM_LENGTH_UM and net in extracted]
    if not clock:
        sys.exit("fit_rc: no clock net over 20 um is in both inputs")
    clock_rows = [[sum(lengths[net][1])] for net in clock]
    clock_c = relative_fit(clock_rows, [extracted[net][0] for net in clock])[0]
    clock_r = relative_fit(clock_rows, [extracted[net][1] for net in clock])[0]

    # Placement: horizontal and vertical Steiner lengths, from estimates at
    # 1 fF/um of each direction alone
    horizontal = read_spef(arguments.placement_h)
    vertical = read_spef(arguments.placement_v)
    placed = [net for net in signal if net in horizontal and net in vertical]
    if len(placed) < 100:
        sys.exit(f"fit_rc: only {len(placed)} nets over 20 um are in the placement estimates")
    placed_rows = [[horizontal[net][0], vertical[net][0]] for net in placed]
    placed_target = [extracted[net][0] for net in placed]
    wire_c = relative_fit(placed_rows, placed_target)
    placed_c = [float(numpy.dot(row, wire_c)) for row in placed_rows]
    scale = best_scale(placed_c, placed_target)
    wire_c = wire_c * scale
    placed_figures = error_figures([c * scale for c in placed_c], placed_target)
    wire_r = relative_fit(placed_rows, [extracted[net][1] for net in placed])

    with open(arguments.out + ".tmp", "w") as out:
        out.write(f"""# Per-layer RC of the flow's estimates, written by flow/platform/fit_rc.py
# from run {arguments.run}: OpenRCX on its routed database against the
# routed length of each net on each layer ({len(signal)} signal nets over 20 um,
# least squares of the relative error). Units: kohm/um and fF/um.
# Fitted on routed lengths: median error {layer_figures[0]:.1f}%, 90th percentile {layer_figures[1]:.1f}%.

# M1 carries no signal route; the kit's values stay.
{kit_line(arguments.kit, r"set_layer_rc -layer M1 ")}
""")
        for layer, resistance, capacitance in zip(SIGNAL_LAYERS, layer_r, layer_c):
            out.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
        out.write(f"""
# Placement: horizontal and vertical Steiner wires of {len(placed)} nets, scaled
# by {scale:.3f} for the least 90th-percentile error: median {placed_figures[0]:.1f}%,
# 90th percentile {placed_figures[1]:.1f}% on this run.
set_wire_rc -signal -h_resistance {wire_r[0]:.5E} -v_resistance {wire_r[1]:.5E} -h_capacitance {wire_c[0]:.5E} -v_capacitance {wire_c[1]:.5E}

# Clock wires: {len(clock)} routed clock nets over 20 um. The stages after the
# tree estimate clock wires on CTS_WIRE_LAYER instead.
set_wire_rc -clock -resistance {clock_r:.5E} -capacitance {clock_c:.5E}
""")
    os.replace(arguments.out + ".tmp", arguments.out)
    print(f"fit_rc: {arguments.out}; layers {layer_figures[0]:.1f}% / {layer_figures[1]:.1f}%, "
          f"placement {placed_figures[0]:.1f}% / {placed_figures[1]:.1f}% (median / 90th percentile)")


if __name__ == "__main__":
    main()
