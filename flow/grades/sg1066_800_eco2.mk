# Level etamine_bgs_sg1066_800_eco2: the die of level etamine_bgs_sg1066_eco2
# (ECO-2 on route sg1066-r4, build/sg1066_eco2/layout) signed off at 800 MHz,
# clk_core 1250 ps, for the 800 MHz parts. It builds none of it: every goal
# under it reads the ECO's netlist and databases in place and writes its own
# results to GRADE_DIR. The top Makefile checks those files against the
# recorded ones by sha256 first (flow/grades/sg1066_800_eco2.sha256).
include $(GRADE_ROOT)/flow/grades/sg1066_eco2.mk

GRADE_FROZEN = the die of level etamine_bgs_sg1066_eco2 (build/sg1066, build/sg1066_eco2), which this level reads and never builds

# results of this level: views, measurements, equivalence, sign-off
GRADE_DIR = build/sg1066_800_eco2

# Views go to the level's folder, with their logs: the ECO's folder is only read.
GRADE_VIEWS_DIR = $(GRADE_ROOT)/build/sg1066_800_eco2/views
GRADE_VIEWS_LOG_DIR = $(GRADE_ROOT)/build/sg1066_800_eco2/views

GRADE_VT_AREA_DIR = $(GRADE_ROOT)/build/sg1066_800_eco2/measure

GRADE_SIGNOFF_CONFIG = signoff/etamine_bgs_sg1066_800_eco2.toml
GRADE_SIGNOFF_DIR = build/sg1066_800_eco2/signoff

# No parameter file: the constraints' own clk_core period, 1250 ps, and all
# that they work out from it (scan ports' func budget, reset and crossing
# bounds). The stage margins stay the grade's, which built the layout.
export SDC_PARAMETERS =
