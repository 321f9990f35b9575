"""Wire-capacitance correlation of the placement and global-route estimates with OpenRCX."""

import os
import sys

import layout_inputs
import results
import spef

MINIMUM_LENGTH_UM = 20.0
MEDIAN_TARGET_PCT = 10.0
PERCENTILE_90_TARGET_PCT = 25.0

# Stage, database, the estimate, whether the clock tree is built, and whether
# the stage forecasts from the extraction rules (placement does, in its own
# session; global route keeps the fitted table)
ESTIMATES = [
    ("placement", "3_place", "placement", 0, 1),
    ("global_route", "5_global_route", "global_routing", 1, 0),
]


def errors_of(nets, signed):
    return [abs(signed[net]) for net in nets]


def main():
    work = os.path.join(layout_inputs.measure_dir(), "wirecap")
    figures = results.Figures("wirecap")

    # Reference: OpenRCX on the final database
    reference_spef = layout_inputs.own_extraction()
    reference = spef.read_nets(reference_spef)
    lengths = layout_inputs.net_lengths()
    # Clock nets are left out: before the tree they are one ideal net per clock.
    long_nets = sorted(name for name, (kind, length) in lengths.items()
                       if kind == "SIGNAL" and length > MINIMUM_LENGTH_UM)
    if not long_nets:
        raise SystemExit("measure: no signal net of the final database is over 20 um")
    missing = [name for name in long_nets if name not in reference]
    if missing:
        raise SystemExit(f"measure: {reference_spef} lacks {len(missing)} routed nets, such as {missing[:3]}")
    figures.add("wirecap.nets_over_20um", len(long_nets), "nets", "6_final.odb", digits=0)

    for stage, name, source, tree_built, forecast in ESTIMATES:
        label = f"{name}.odb {source} estimate against OpenRCX of 6_final.def"
        fault = layout_inputs.chain_fault(name)
        if fault:
            for figure, target in (("median_error", MEDIAN_TARGET_PCT), ("p90_error", PERCENTILE_90_TARGET_PCT)):
                figures.missing(f"wirecap.{stage}.{figure}", "%", label, target, f"not one run: {fault}")
            continue
        estimate_spef = os.path.join(work, f"{name}_estimate.spef")
        layout_inputs.run_router("estimate.tcl", {
            "MEASURE_DATABASE": layout_inputs.database(name), "MEASURE_PARASITICS": source,
            "MEASURE_TREE_BUILT": tree_built, "MEASURE_FORECAST": forecast, "MEASURE_SPEF": estimate_spef,
        }, os.path.join(work, f"{name}_estimate.log"))
        estimate = spef.read_nets(estimate_spef)

        matched = [net for net in long_nets if net in estimate]
        if not matched:
            raise SystemExit(f"measure: no net over 20 um of 6_final.odb is in {estimate_spef}")
        signed = {net: (estimate[net][0] - reference[net][0]) / reference[net][0] * 100.0 for net in matched}

        # Population (doc/plan.rst, wire-capacitance correlation): nets over
        # 20 um whose driver and loads are the same in the stage's database
        # and in the final one. A net that a later repair buffers, or that
        # later repairs create, is not the net that the stage estimated.
        population = [net for net in matched if estimate[net][1] == reference[net][1]]
        if not population:
            for figure, target in (("median_error", MEDIAN_TARGET_PCT), ("p90_error", PERCENTILE_90_TARGET_PCT)):
                figures.missing(f"wirecap.{stage}.{figure}", "%", label, target,
                                "no net over 20 um has the same pins in both databases")
            continue
        errors = errors_of(population, signed)
        figures.add(f"wirecap.{stage}.median_error", results.percentile(errors, 0.5), "%", label,
                    at_most=MEDIAN_TARGET_PCT)
        figures.add(f"wirecap.{stage}.p90_error", results.percentile(errors, 0.9), "%", label,
                    at_most=PERCENTILE_90_TARGET_PCT)
        figures.add(f"wirecap.{stage}.median_signed_error",
                    results.percentile([signed[net] for net in population], 0.5), "%", label)
        figures.add(f"wirecap.{stage}.nets", len(population), "nets", label, digits=0)
        # What the population leaves out, and the figures over every net that
        # the stage estimated, for comparison
        figures.add(f"wirecap.{stage}.excluded.changed_pins", len(matched) - len(population), "nets", label, digits=0)
        figures.add(f"wirecap.{stage}.excluded.not_in_stage", len(long_nets) - len(matched), "nets", label, digits=0)
        all_errors = errors_of(matched, signed)
        figures.add(f"wirecap.{stage}.all_nets.median_error", results.percentile(all_errors, 0.5), "%", label)
        figures.add(f"wirecap.{stage}.all_nets.p90_error", results.percentile(all_errors, 0.9), "%", label)
        figures.add(f"wirecap.{stage}.all_nets.nets", len(matched), "nets", label, digits=0)
        worst = sorted(population, key=lambda net: -abs(signed[net]))[:10]
        figures.details[stage] = {
            "worst_nets": [{"net": net, "length_um": lengths[net][1], "estimate_ff": round(estimate[net][0], 3),
                            "extracted_ff": round(reference[net][0], 3), "error_pct": round(signed[net], 1)}
                           for net in worst],
            "not_in_stage": sorted(set(long_nets) - set(matched))[:50],
        }

    figures.notes.append("signal nets over 20 um routed on 6_final.odb; clock and supply nets are left out")
    figures.notes.append("verdict over the nets with the same driver and loads in the stage's database and in 6_final; all_nets over every net that the stage estimated")
    figures.notes.append("error = (estimate - extracted) / extracted, total capacitance with couplings to ground")
    layout_inputs.check_unchanged()
    return figures.write(layout_inputs.measure_dir())


if __name__ == "__main__":
    sys.exit(main())
