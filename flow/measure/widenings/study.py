"""The widenings study (runs/widenings-study.rst): the placement forecast of
a saved layout with each widenings file, measured by measure-wirecap's own
script, and the router's extraction of the final database with the same
files, to show where widenings act.

python3 study.py --router COMMAND --layout DIR --platform DIR --work DIR --try NAME=FILE ...
(make measure-widenings gives the router, $(PNR) of tools/tools.mk)

DIR holds copies of a run's databases from 3_place to 6_final with their
.inputs stamps (measure-wirecap's chain check) and 6_final.def. The settings
are the run's own, read from its 6_final.inputs stamp. The first try is the
reference; an empty file names no widening."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MEASURE = os.path.dirname(HERE)
sys.path.insert(0, MEASURE)
import layout_inputs  # noqa: E402

# The variables that the estimate, the extraction and the lengths read, as
# the run's stamp records them (flow/layout.mk, flow/route.mk)
STAMPED = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FUNC_SDC_FILE", "CTS_WIRE_LAYER",
           "PLACE_FORECAST_RULES"]


def stamped_settings(layout):
    """NAME=value words of the last line of 6_final.inputs; a value runs to
    the next NAME=."""
    with open(layout_inputs.readable(os.path.join(layout, "6_final.inputs"))) as stamp:
        words = stamp.read().splitlines()[-1].split()
    settings, name = {}, None
    for word in words:
        head, equals, rest = word.partition("=")
        if equals and head.isupper() and head.replace("_", "").isalnum():
            name = head
            settings[name] = [rest] if rest else []
        elif name:
            settings[name].append(word)
    missing = [name for name in STAMPED if name not in settings]
    if missing:
        raise SystemExit(f"widenings: 6_final.inputs lacks {', '.join(missing)}")
    return {name: " ".join(settings[name]) for name in STAMPED}


def run(command, environment, log, cwd, accept=(0,)):
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status not in accept:
        with open(log) as out:
            tail = out.readlines()[-5:]
        raise SystemExit(f"widenings: {' '.join(command)} failed ({status}), log {log}:\n" + "".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--try", dest="tries", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--router", required=True, help="router command, $(PNR) of tools/tools.mk")
    parser.add_argument("--threads", default="4", help="threads of the OpenROAD runs")
    arguments = parser.parse_args()

    layout, work = os.path.abspath(arguments.layout), os.path.abspath(arguments.work)
    platform = os.path.abspath(arguments.platform)
    tries = [entry.partition("=")[::2] for entry in arguments.tries]
    for name, path in tries:
        if not name or not os.path.isfile(path):
            raise SystemExit(f"widenings: try {name}={path}: no such file")
    measure_dir = os.path.join(work, "measure")
    os.makedirs(measure_dir, exist_ok=True)
    environment = dict(os.environ)
    environment.update(stamped_settings(layout))
    environment.update({
        "PLATFORM_DIR": platform,
        # the platform's config.mk names the same rules file for OpenRCX
        "RCX_RULES": os.path.join(platform, "rcx_patterns.rules"),
        "RESULTS_DIR": layout, "MEASURE_DIR": measure_dir, "LAYOUT_THREADS": arguments.threads,
        "WIDENED_ROUTER": arguments.router,
        "MEASURE_PNR": f"/bin/sh {os.path.join(HERE, 'widened_pnr.sh')}",
        "MEASURE_OPENROAD": f"openroad -exit -no_init -no_splash -threads {arguments.threads}",
    })
    plain_pnr = shlex.split(arguments.router)

    # Once: other nets' wire density around each net of the final database
    # and the Steiner lengths at placement, as the scan-enable study takes them
    facts = os.path.join(work, "6_final_facts.json")
    if not os.path.isfile(facts):
        run(["openroad", "-python", "-exit", os.path.join(MEASURE, "scan_enable", "facts.py")],
            dict(environment, STUDY_TECH_LEF=environment["TECH_LEF"],
                 STUDY_LEFS=f"{environment['SC_LEF']} {environment['ADDITIONAL_LEFS']}",
                 STUDY_DEF=os.path.join(layout, "6_final.def"), STUDY_ROUTED="1", STUDY_OUT=facts),
            os.path.join(work, "facts.log"), work)
    steiner = os.path.join(work, "3_place_steiner")
    if not os.path.isfile(steiner + "_v.spef"):
        run(plain_pnr + [os.path.join(MEASURE, "scan_enable", "estimates.tcl")],
            dict(environment, MEASURE_FORECAST="1", STUDY_DATABASE=os.path.join(layout, "3_place.odb"),
                 STUDY_KIND="lengths", STUDY_TREE_BUILT="0", STUDY_SPEF=steiner),
            os.path.join(work, "steiner.log"), work)

    for name, path in tries:
        folder = os.path.join(work, "tries", name)
        os.makedirs(folder, exist_ok=True)
        shutil.copyfile(path, os.path.join(folder, "widenings.txt"))
        widened = dict(environment, WIDENINGS_FILE=os.path.join(folder, "widenings.txt"))
        # measure-wirecap as it stands; it exits 1 when a figure misses its target
        started = time.time()
        run([sys.executable, os.path.join(MEASURE, "wirecap.py")], widened, os.path.join(folder, "wirecap.log"),
            MEASURE, accept=(0, 1))
        result = os.path.join(measure_dir, "wirecap.json")
        if not os.path.isfile(result) or os.path.getmtime(result) < started:
            raise SystemExit(f"widenings: wirecap.py wrote no figures for {name}, log {folder}/wirecap.log")
        for produced in ("wirecap.json", "wirecap.txt", os.path.join("wirecap", "3_place_estimate.spef"),
                         os.path.join("wirecap", "3_place_estimate.log")):
            shutil.copyfile(os.path.join(measure_dir, produced), os.path.join(folder, os.path.basename(produced)))
        # the router's extraction of the final database with the same file
        run(plain_pnr + [os.path.join(HERE, "extract.tcl")],
            dict(widened, MEASURE_DATABASE=os.path.join(layout, "6_final.odb"),
                 MEASURE_SPEF=os.path.join(folder, "6_final_router.spef")),
            os.path.join(folder, "extract.log"), folder)
        print(f"widenings: try {name} done")

    run([sys.executable, os.path.join(HERE, "tables.py"), "--work", work, "--facts", facts, "--steiner", steiner]
        + [name for name, _ in tries], environment, os.path.join(work, "tables.log"), work)
    with open(os.path.join(work, "tables.log")) as tables:
        sys.stdout.write(tables.read())


if __name__ == "__main__":
    main()
