"""Databases, tools and parasitics of the measurements."""

import functools
import hashlib
import os
import shlex
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
_started = time.time()
_databases_read = set()

# The layout stages in the order that flow/layout.mk and flow/route.mk run
# them. Each stage's NAME.inputs holds the hashes of the databases it read.
STAGES = ["3_place", "4_cts", "4_repair", "5_global_route", "5_route", "6_eco", "6_fill", "6_final"]


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise SystemExit(f"measure: variable {name} is not set; run through flow/measure/measure.mk")
    return value


def number(name):
    value = setting(name)
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"measure: variable {name} is '{value}', not a number")


def layout_dir():
    return setting("RESULTS_DIR")


def eco_dir():
    """The folder of a metal-only ECO on this layout (flow/eco.mk), whose
    final database stands for the layout's own; None for a layout alone."""
    return os.environ.get("MEASURE_ECO_DIR") or None


def measure_dir():
    return setting("MEASURE_DIR")


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"measure: cannot read {path}")
    return path


def eco_moved_pins():
    """Pins of the base's cells that the ECO moved to another net
    (eco_lost_pins.txt of eco_apply.tcl, spare cells left out), as
    INSTANCE/PIN; empty for a layout alone."""
    if not eco_dir():
        return set()
    moved = set()
    with open(readable(os.path.join(eco_dir(), "eco_lost_pins.txt"))) as rows:
        for row in rows:
            fields = row.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise SystemExit(f"measure: unread line in {eco_dir()}/eco_lost_pins.txt: {row.rstrip()}")
            net, instance, pin = fields
            if not instance.startswith("spare_"):
                moved.add(f"{instance}/{pin}".replace("\\", ""))
    return moved


def _stage_path(stage, kind="odb"):
    """A stage's database in the layout folder itself."""
    path = readable(os.path.join(layout_dir(), f"{stage}.{kind}"))
    _databases_read.add(path)
    return path


def database(stage, kind="odb"):
    """A stage's database; the final one is the ECO's where an ECO is measured."""
    if stage == "6_final" and eco_dir():
        path = readable(os.path.join(eco_dir(), f"{stage}.{kind}"))
        _databases_read.add(path)
        return path
    return _stage_path(stage, kind)


@functools.lru_cache(maxsize=None)
def _sha256(path, modified):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def chain_fault(first, last="6_final"):
    """None if every database from FIRST to LAST was built from the one
    before it, as the layout holds it now; else what broke the chain.
    A stage rerun on its own leaves the later databases from an older run.
    With an ECO, the chain goes on from the layout's final database to the
    ECO's, whose apply stage recorded the base it read (eco_base.sha256)."""
    names = STAGES[STAGES.index(first):STAGES.index(last) + 1]
    for earlier, later in zip(names, names[1:]):
        stamp = os.path.join(layout_dir(), f"{later}.inputs")
        if not os.path.isfile(stamp):
            return f"{stamp} is missing"
        # The stamp is written before its stage runs, so a database older
        # than its stamp is left from an earlier run.
        if os.path.getmtime(_stage_path(later)) < os.path.getmtime(stamp):
            return f"{later}.odb is older than its inputs' stamp; the stage has not run since"
        digest = _sha256(_stage_path(earlier), os.path.getmtime(_stage_path(earlier)))
        with open(stamp) as lines:
            if not any(line.startswith(digest) and line.rstrip().endswith(f"/{earlier}.odb") for line in lines):
                return f"{earlier}.odb has changed since {later}.odb was built from it"
    if last == "6_final" and eco_dir():
        stamp = os.path.join(eco_dir(), "eco_base.sha256")
        if not os.path.isfile(stamp):
            return f"{stamp} is missing"
        if os.path.getmtime(database("6_final")) < os.path.getmtime(stamp):
            return f"the ECO's 6_final.odb is older than {stamp}; the ECO has not run since"
        base_final = _stage_path("6_final")
        digest = _sha256(base_final, os.path.getmtime(base_final))
        with open(stamp) as lines:
            if not any(line.startswith(digest) and line.rstrip().endswith("/6_final.odb") for line in lines):
                return "the layout's 6_final.odb has changed since the ECO was built on it"
    return None


def check_unchanged():
    """Fails a measurement whose databases were rewritten while it ran, as
    happens when a stage reruns beside it."""
    changed = sorted(path for path in _databases_read if os.path.getmtime(path) >= _started)
    if changed:
        raise SystemExit(f"measure: {', '.join(changed)} changed while it was measured; run again")


def _run(command, script, variables, log):
    """Runs a Tcl script in a tool, with VARIABLES added to the environment."""
    environment = dict(os.environ)
    environment.update({name: str(value) for name, value in variables.items()})
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + [os.path.join(HERE, script)], env=environment,
                                stdout=out, stderr=subprocess.STDOUT, cwd=os.path.dirname(log)).returncode
    if status != 0:
        with open(log) as out:
            tail = out.readlines()[-5:]
        raise SystemExit(f"measure: {script} failed ({status}), log {log}:\n" + "".join(tail))


def run_router(script, variables, log):
    _run(setting("MEASURE_PNR"), script, variables, log)


def run_openroad(script, variables, log):
    _run(setting("MEASURE_OPENROAD"), script, variables, log)


def _newer(path, than):
    return os.path.isfile(path) and all(os.path.getmtime(path) >= os.path.getmtime(other) for other in than)


def own_extraction():
    """OpenRCX SPEF of the final database, made once per routed layout."""
    spef = os.path.join(measure_dir(), "parasitics", "6_final.spef")
    def_file = database("6_final", "def")
    if not _newer(spef, [def_file, os.path.join(HERE, "extract.tcl"), setting("RCX_RULES")]):
        run_openroad("extract.tcl", {"MEASURE_DEF": def_file, "MEASURE_SPEF": spef},
                     os.path.join(measure_dir(), "parasitics", "extract.log"))
    return readable(spef)


def final_parasitics(corner):
    """SPEF of the routed database at a corner (SS, TT or FF), and where it came from.
    Sign-off's own, where its run is newer than the final DEF; else an OpenRCX
    extraction of our own."""
    signoff_spef = os.path.join(setting("MEASURE_SIGNOFF_DIR"), "parasitics", f"{corner}.spef")
    if _newer(signoff_spef, [database("6_final", "def")]):
        return signoff_spef, f"sign-off's {corner}.spef"
    # the grade's measure folder, relative to the root (build/measure for the base)
    folder = os.path.relpath(measure_dir(), os.path.join(HERE, "..", ".."))
    return own_extraction(), f"OpenRCX of {folder}"


def net_lengths():
    """Routed length in um and type of each net of the final database."""
    lengths = os.path.join(measure_dir(), "parasitics", "6_final_nets.tsv")
    odb = database("6_final")
    if not _newer(lengths, [odb, os.path.join(HERE, "net_lengths.tcl")]):
        run_router("net_lengths.tcl", {"MEASURE_DATABASE": odb, "MEASURE_NET_LENGTHS": lengths},
                   os.path.join(measure_dir(), "parasitics", "net_lengths.log"))
    table = {}
    with open(readable(lengths)) as rows:
        if rows.readline().split() != ["net", "type", "length_um"]:
            raise SystemExit(f"measure: {lengths} has no header line")
        for row in rows:
            name, kind, length = row.rstrip("\n").split("\t")
            table[name.replace("\\", "")] = (kind, float(length))
    return table


def read_table(path, value_column):
    """Map of the first column to the float in VALUE_COLUMN of a TSV with a header."""
    table = {}
    with open(readable(path)) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if value_column not in header:
            raise SystemExit(f"measure: {path} has no column {value_column}")
        index = header.index(value_column)
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            table[fields[0].replace("\\", "")] = float(fields[index])
    if not table:
        raise SystemExit(f"measure: {path} has no rows")
    return table
