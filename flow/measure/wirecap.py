"""Wire-capacitance correlation of the placement and global-route estimates with OpenRCX."""

import os
import sys

import layout_inputs
import results
import spef

MINIMUM_LENGTH_UM = 20.0
MEDIAN_TARGET_PCT = 10.0
PERCENTILE_90_TARGET_PCT = 25.0

# Stage, database, the estimate and whether the clock tree is built
ESTIMATES = [
    ("placement", "3_place", "placement", 0),
    ("global_route", "5_global_route", "global_routing", 1),
]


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

    for stage, name, source, tree_built in ESTIMATES:
        label = f"{name}.odb {source} estimate against OpenRCX of 6_final.def"
        fault = layout_inputs.chain_fault(name)
        if fault:
            for figure, target in (("median_error", MEDIAN_TARGET_PCT), ("p90_error", PERCENTILE_90_TARGET_PCT)):
                figures.missing(f"wirecap.{stage}.{figure}", "%", label, target, f"not one run: {fault}")
            continue
        estimate_spef = os.path.join(work, f"{name}_estimate.spef")
        layout_inputs.run_router("estimate.tcl", {
            "MEASURE_DATABASE": layout_inputs.database(name), "MEASURE_PARASITICS": source,
            "MEASURE_TREE_BUILT": tree_built, "MEASURE_SPEF": estimate_spef,
        }, os.path.join(work, f"{name}_estimate.log"))
        estimate = spef.read_nets(estimate_spef)

        matched = [net for net in long_nets if net in estimate]
        if not matched:
            raise SystemExit(f"measure: no net over 20 um of 6_final.odb is in {estimate_spef}")
        signed = {net: (estimate[net][0] - reference[net][0]) / reference[net][0] * 100.0 for net in matched}
        errors = [abs(error) for error in signed.values()]
        figures.add(f"wirecap.{stage}.median_error", results.percentile(errors, 0.5), "%", label,
                    at_most=MEDIAN_TARGET_PCT)
        figures.add(f"wirecap.{stage}.p90_error", results.percentile(errors, 0.9), "%", label,
                    at_most=PERCENTILE_90_TARGET_PCT)
        figures.add(f"wirecap.{stage}.median_signed_error", results.percentile(list(signed.values()), 0.5), "%", label)
        figures.add(f"wirecap.{stage}.nets_matched", len(matched), "nets", label, digits=0)

        # Later repairs buffer some nets and keep their names: the same
        # figures over the nets whose pins are unchanged tell the estimate's
        # own error from the netlist's changes.
        unchanged = [net for net in matched if estimate[net][1] == reference[net][1]]
        if unchanged:
            same_errors = [abs(signed[net]) for net in unchanged]
            figures.add(f"wirecap.{stage}.same_pins.median_error", results.percentile(same_errors, 0.5), "%", label)
            figures.add(f"wirecap.{stage}.same_pins.p90_error", results.percentile(same_errors, 0.9), "%", label)
            figures.add(f"wirecap.{stage}.same_pins.nets", len(unchanged), "nets", label, digits=0)
        worst = sorted(matched, key=lambda net: -abs(signed[net]))[:10]
        figures.details[stage] = {
            "worst_nets": [{"net": net, "length_um": lengths[net][1], "estimate_ff": round(estimate[net][0], 3),
                            "extracted_ff": round(reference[net][0], 3), "error_pct": round(signed[net], 1),
                            "same_pins": estimate[net][1] == reference[net][1]} for net in worst],
            "unmatched_nets": len(long_nets) - len(matched),
        }

    figures.notes.append("signal nets over 20 um routed on 6_final.odb; clock and supply nets are left out")
    figures.notes.append("error = (estimate - extracted) / extracted, total capacitance with couplings to ground")
    layout_inputs.check_unchanged()
    return figures.write(layout_inputs.measure_dir())


if __name__ == "__main__":
    sys.exit(main())
