"""Write a speed grade's design description for sign-off.

Usage: python3 flow/grades/grade_design.py DESIGN_JSON PARAMETERS_SDC > OUT_JSON

DESIGN_JSON gives the sources (build/eco1/design.json for sg1066); the
grade's constraint parameters (constraints/grades/NAME.sdc) give the
clk_core period. Sign-off reads the description's clocks: period_ns is the
period that the bench runs at (+period_ns) and target_ns the one that the
SDC must meet. Both become the grade's period, so that it is stated in the
parameter file alone; flow.sdc gets the parameter file ahead of each SDC,
as the sign-off configuration's modes read them.
"""

import json
import re
import sys

CLOCK_PORT = "clk_core"


def period_ns(parameters):
    """clk_core period of the parameter file, in ns (the SDCs are in ps)."""
    with open(parameters) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+::clk_core_period\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1)) / 1000.0
    raise SystemExit("%s: no 'set ::clk_core_period PS' line" % parameters)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    design_file, parameters = sys.argv[1:]
    with open(design_file) as handle:
        design = json.load(handle)
    period = period_ns(parameters)
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK_PORT]
    if len(clocks) != 1:
        raise SystemExit("%s: %d clocks on port %s" % (design_file, len(clocks), CLOCK_PORT))
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [path for sdc in design["flow"]["sdc"] for path in (parameters, sdc)]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
