"""Stage slack correlation: each stage's endpoint slack, less its margin, against sign-off's."""

import os
import sys

import layout_inputs
import results

EXCESS_TARGET_PS = 38.0

# Stage, database, parasitics, clock tree built, margin variable of flow/route.mk.
# After the tree, the database is the one after the tree's own repair, which
# holds CTS_SETUP_MARGIN.
# Stage, database, parasitics, tree built, margin; placement forecasts from
# the extraction rules, as its stage does
STAGES = [
    ("placement", "3_place", "placement", 0, "PLACE_SETUP_MARGIN"),
    ("cts", "4_repair", "placement", 1, "CTS_SETUP_MARGIN"),
    ("global_route", "5_global_route", "global_routing", 1, "GRT_SETUP_MARGIN"),
]
FORECAST_STAGES = {"3_place"}


def endpoint_slacks(work, name, parasitics, tree_built):
    output = os.path.join(work, f"{name}_slacks.tsv")
    layout_inputs.run_router("endpoint_slacks.tcl", {
        "MEASURE_DATABASE": layout_inputs.database(name), "MEASURE_PARASITICS": parasitics,
        "MEASURE_TREE_BUILT": tree_built, "MEASURE_OUTPUT": output,
        "MEASURE_FORECAST": 1 if name in FORECAST_STAGES else 0,
    }, os.path.join(work, f"{name}_slacks.log"))
    return layout_inputs.read_table(output, "setup_slack_ps")


def main():
    work = os.path.join(layout_inputs.measure_dir(), "stage_slack")
    figures = results.Figures("stage_slack")

    # Sign-off slack
    spef, origin = layout_inputs.final_parasitics("SS")
    signoff = endpoint_slacks(work, "6_final", spef, 1)
    signoff_source = f"6_final.odb with {origin}"
    figures.add("stage_slack.signoff.worst_slack", min(signoff.values()), "ps", signoff_source)
    figures.add("stage_slack.signoff.endpoints", len(signoff), "endpoints", signoff_source, digits=0)

    eco_moved = layout_inputs.eco_moved_pins()
    worst_overall = None
    for stage, name, parasitics, tree_built, margin_variable in STAGES:
        margin = layout_inputs.number(margin_variable)
        source = f"{name}.odb {parasitics} estimate, margin {margin_variable} = {margin:g} ps, against {signoff_source}"
        fault = layout_inputs.chain_fault(name)
        if fault:
            figures.missing(f"stage_slack.{stage}.worst_excess", "ps", source, EXCESS_TARGET_PS, f"not one run: {fault}")
            worst_overall = float("inf")
            continue
        slacks = endpoint_slacks(work, name, parasitics, tree_built)
        matched = [endpoint for endpoint in slacks if endpoint in signoff]
        if not matched:
            raise SystemExit(f"measure: no endpoint of {name}.odb is timed in 6_final.odb")
        # On an ECO's database, an endpoint whose pin the ECO moved to a net
        # of its new cells ends another path than the one the stage timed;
        # it is left out and listed, as wire capacitance leaves out the nets
        # whose driver or loads changed.
        moved = sorted(endpoint for endpoint in matched if endpoint in eco_moved)
        for endpoint in moved:
            figures.notes.append(f"{stage}: {endpoint} left out, its pin moved by the ECO: excess "
                                 f"{slacks[endpoint] - margin - signoff[endpoint]:.1f} ps (stage "
                                 f"{slacks[endpoint]:.1f}, sign-off {signoff[endpoint]:.1f})")
        matched = [endpoint for endpoint in matched if endpoint not in eco_moved]
        if eco_moved:
            figures.add(f"stage_slack.{stage}.excluded.eco_moved", len(moved), "endpoints", source, digits=0)
        excess = {endpoint: slacks[endpoint] - margin - signoff[endpoint] for endpoint in matched}
        worst = max(excess.values())
        worst_overall = worst if worst_overall is None else max(worst_overall, worst)
        figures.add(f"stage_slack.{stage}.worst_excess", worst, "ps", source, at_most=EXCESS_TARGET_PS)
        figures.add(f"stage_slack.{stage}.p99_excess", results.percentile(list(excess.values()), 0.99), "ps", source)
        figures.add(f"stage_slack.{stage}.worst_slack", min(slacks.values()), "ps", f"{name}.odb {parasitics} estimate")
        figures.add(f"stage_slack.{stage}.endpoints_matched", len(matched), "endpoints", source, digits=0)
        top = sorted(matched, key=lambda endpoint: -excess[endpoint])[:10]
        figures.details[stage] = {
            "margin_ps": margin,
            "top_endpoints": [{"endpoint": endpoint, "stage_slack_ps": round(slacks[endpoint], 1),
                               "signoff_slack_ps": round(signoff[endpoint], 1),
                               "excess_ps": round(excess[endpoint], 1)} for endpoint in top],
            "unmatched_endpoints": len(slacks) - len(matched),
        }
        for rank, endpoint in enumerate(top, 1):
            figures.notes.append(f"{stage} top {rank}: {endpoint} excess {excess[endpoint]:.1f} ps "
                                 f"(stage {slacks[endpoint]:.1f}, sign-off {signoff[endpoint]:.1f})")
    if worst_overall is not None and worst_overall != float("inf"):
        figures.add("stage_slack.worst_excess", worst_overall, "ps", "all stages", at_most=EXCESS_TARGET_PS)
    figures.notes.append("excess = stage slack - stage margin - sign-off slack, setup at SS, functional mode")
    layout_inputs.check_unchanged()
    return figures.write(layout_inputs.measure_dir())


if __name__ == "__main__":
    sys.exit(main())
