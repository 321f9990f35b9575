"""The scan-enable study of one routed layout (runs/scan-enable-study.rst):
facts of the placed and final databases, Steiner lengths at placement,
estimate variants, and the tables. Run through flow/measure/measure.mk
(make measure-scan-enable); reads measure-wirecap's SPEF files, which it
needs first, and writes into MEASURE_DIR/scan_enable."""

import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import layout_inputs  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# Variants: name, database, tree built, the leaf nets' layers
VARIANTS = [
    ("3_place, layers as held", "3_place", 0, "kept"),
    ("3_place, leaves free", "3_place", 0, "free"),
    ("3_place, leaves M2-M3", "3_place", 0, "M2-M3"),
    ("3_place, leaves M4-M5", "3_place", 0, "M4-M5"),
    ("6_final, layers as held", "6_final", 1, "kept"),
    ("6_final, leaves free", "6_final", 1, "free"),
    ("6_final, leaves M2-M3", "6_final", 1, "M2-M3"),
]


def run_openroad_python(script, variables, log):
    environment = dict(os.environ)
    environment.update(variables)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-python", "-exit", os.path.join(HERE, script)], env=environment,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"study: {script} failed ({status}), log {log}")


def main():
    work = os.path.join(layout_inputs.measure_dir(), "scan_enable")
    os.makedirs(work, exist_ok=True)
    wirecap = os.path.join(layout_inputs.measure_dir(), "wirecap")
    rcx = layout_inputs.readable(os.path.join(layout_inputs.measure_dir(), "parasitics", "6_final.spef"))
    placement = layout_inputs.readable(os.path.join(wirecap, "3_place_estimate.spef"))
    global_route = layout_inputs.readable(os.path.join(wirecap, "5_global_route_estimate.spef"))
    lefs = " ".join([layout_inputs.setting("SC_LEF"), layout_inputs.setting("ADDITIONAL_LEFS")])
    for stage, routed in (("3_place", "0"), ("6_final", "1")):
        run_openroad_python("facts.py", {
            "STUDY_TECH_LEF": layout_inputs.setting("TECH_LEF"), "STUDY_LEFS": lefs,
            "STUDY_DEF": layout_inputs.database(stage, "def"), "STUDY_ROUTED": routed,
            "STUDY_OUT": os.path.join(work, f"{stage}_facts.json")}, os.path.join(work, f"{stage}_facts.log"))
    lengths = os.path.join(work, "3_place_steiner")
    common = {"MEASURE_FORECAST": 1}
    layout_inputs.run_router("scan_enable/estimates.tcl", dict(common, STUDY_DATABASE=layout_inputs.database("3_place"),
                             STUDY_KIND="lengths", STUDY_TREE_BUILT=0, STUDY_SPEF=lengths),
                             os.path.join(work, "lengths.log"))
    variants = []
    for index, (label, stage, tree_built, layers) in enumerate(VARIANTS):
        path = os.path.join(work, f"variant_{index}.spef")
        layout_inputs.run_router("scan_enable/estimates.tcl", dict(common, STUDY_DATABASE=layout_inputs.database(stage),
                                 STUDY_KIND="estimate", STUDY_TREE_BUILT=tree_built, STUDY_LAYERS=layers,
                                 STUDY_SPEF=path), os.path.join(work, f"variant_{index}.log"))
        variants += ["--variant", f"{label}={path}"]
    layout_inputs.check_unchanged()
    status = subprocess.run([sys.executable, os.path.join(HERE, "report.py"),
                             "--placed", os.path.join(work, "3_place_facts.json"),
                             "--final", os.path.join(work, "6_final_facts.json"),
                             "--rcx", rcx, "--placement", placement, "--global-route", global_route,
                             "--lengths", lengths, "--out", os.path.join(layout_inputs.measure_dir(), "scan_enable.rst")]
                            + variants).returncode
    if status != 0:
        raise SystemExit(f"study: report.py failed ({status})")


if __name__ == "__main__":
    main()
