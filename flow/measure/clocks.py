"""Insertion delay and skew of each clock at SS, TT and FF on the routed database."""

import os
import statistics
import sys

import layout_inputs
import results

CORNERS = [("SS", "SLOW"), ("TT", "TYPICAL"), ("FF", "FAST")]


def main():
    work = os.path.join(layout_inputs.measure_dir(), "clocks")
    figures = results.Figures("clocks")
    odb = layout_inputs.database("6_final")
    table = []
    for corner, libraries in CORNERS:
        spef, origin = layout_inputs.final_parasitics(corner)
        output = os.path.join(work, f"insertion_{corner}.tsv")
        layout_inputs.run_router("clock_latency.tcl", {
            "MEASURE_DATABASE": odb, "MEASURE_CORNER": libraries, "MEASURE_PARASITICS": spef,
            "MEASURE_OUTPUT": output,
        }, os.path.join(work, f"insertion_{corner}.log"))

        sinks = {}
        with open(layout_inputs.readable(output)) as rows:
            if rows.readline().split() != ["clock", "pin", "insertion_ps"]:
                raise SystemExit(f"measure: {output} has no header line")
            for row in rows:
                clock, _, insertion = row.rstrip("\n").split("\t")
                sinks.setdefault(clock, []).append(float(insertion))
        for clock in ("clk_core", "hclk"):
            if clock not in sinks:
                raise SystemExit(f"measure: {output} has no sink of {clock}")
        source = f"6_final.odb with {origin}, {corner}"
        for clock, values in sorted(sinks.items()):
            low = min(values)
            mean = statistics.fmean(values)
            high = max(values)
            for statistic, value in (("insertion_min", low), ("insertion_mean", mean), ("insertion_max", high),
                                     ("skew", high - low)):
                figures.add(f"clocks.{clock}.{corner}.{statistic}", value, "ps", source)
            figures.add(f"clocks.{clock}.{corner}.sinks", len(values), "pins", source, digits=0)
            table.append([clock, corner, len(values), low, mean, high, high - low])

    lines = ["clock     corner  sinks   min ps  mean ps   max ps  skew ps"]
    for clock, corner, count, low, mean, high, skew in table:
        lines.append(f"{clock:<9} {corner:<6} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {skew:>8.1f}")
    with open(os.path.join(layout_inputs.measure_dir(), "clocks_table.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    figures.details["table"] = [dict(zip(["clock", "corner", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps"], row))
                                for row in table]
    figures.notes.append("insertion = rising clock arrival at each register and macro clock pin, without the SDC's derates")
    figures.notes.append("skew = largest less smallest insertion of a clock, over all its sinks")
    layout_inputs.check_unchanged()
    return figures.write(layout_inputs.measure_dir())


if __name__ == "__main__":
    sys.exit(main())
