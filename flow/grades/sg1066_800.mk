# Level etamine_bgs_sg1066_800: release 2.0's die (the grade sg1066's layout
# sg1066-r4) signed off at 800 MHz, clk_core 1250 ps. The die is released, so
# this file builds none of it: synthesis, layout stages and their content
# stamps stop with an error under it (GRADE_FROZEN), and every goal that runs
# under it reads the grade's netlist and databases in place and writes its
# own results to GRADE_DIR. The top Makefile checks those files against
# release 2.0's by sha256 first (flow/grades/sg1066_800.sha256).
include $(GRADE_ROOT)/flow/grades/sg1066.mk

GRADE_FROZEN = the die of release 2.0 (build/sg1066), which this level reads and never builds

# results of this level: views, measurements, equivalence, sign-off
GRADE_DIR = build/sg1066_800

# the grade's netlist and databases, read in place
SYNTH_DIR = build/sg1066/synth
SYNTH_NETLIST = $(GRADE_ROOT)/build/sg1066/synth/1_2_yosys.v
LAYOUT_DIR = $(GRADE_ROOT)/build/sg1066/layout
EQUIVALENCE_LAYOUT_DIR = $(GRADE_ROOT)/build/sg1066/layout

# Views go to the level's folder, with their logs: the grade's layout folder
# is only read.
GRADE_VIEWS_DIR = $(GRADE_ROOT)/build/sg1066_800/views
GRADE_VIEWS_LOG_DIR = $(GRADE_ROOT)/build/sg1066_800/views

# Threshold flavours of the synthesized netlist, the placed database and the
# database after the last repair (6_eco), into the level's measurement folder
GRADE_VT_AREA_DIR = $(GRADE_ROOT)/build/sg1066_800/measure
VT_AREA_INPUTS = $(SYNTH_NETLIST_FILES) $(addprefix $(LAYOUT_DIR)/,3_place.odb 6_eco.odb)

GRADE_SIGNOFF_CONFIG = signoff/etamine_bgs_sg1066_800.toml
GRADE_SIGNOFF_DIR = build/sg1066_800/signoff

# No parameter file: the constraints' own clk_core period, 1250 ps, and all
# that they work out from it (scan ports' func budget, reset and crossing
# bounds). The stage margins stay the grade's (240, 85, 30 ps), which built
# the layout.
export SDC_PARAMETERS =
