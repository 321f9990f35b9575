# Level etamine_bgs_sg1066_eco2: change order ECO-2 as a metal-only ECO on the
# speed grade's routed database (route sg1066-r4, build/sg1066), the die for
# new silicon at 1066.7 MHz. The grade's netlist carries ECO-1; ECO-2's delta
# is mapped onto the grade's spare cells and only the changed nets are
# routed (flow/eco.mk), into build/sg1066_eco2/layout. The grade's databases
# are only read: synthesis, layout stages and their content stamps stop with
# an error under this file (GRADE_FROZEN).
include $(GRADE_ROOT)/flow/grades/sg1066.mk

GRADE_FROZEN = the speed grade's die (build/sg1066), on which this level's ECO is made and which it never builds

# results of this level: ECO layout, views, measurements, equivalence, sign-off
GRADE_DIR = build/sg1066_eco2

# the grade's netlist and databases, read in place: the ECO's base
SYNTH_DIR = build/sg1066/synth
SYNTH_NETLIST = $(GRADE_ROOT)/build/sg1066/synth/1_2_yosys.v
LAYOUT_DIR = $(GRADE_ROOT)/build/sg1066/layout

# the ECO (flow/eco.mk): ECO-2 alone, since the grade's netlist has ECO-1
ECO_NAME = sg1066_eco2
ECO_CHANGES = eco2
# Each delta cell beside the registers it reads or drives: at the anchor,
# column_advance's QN (at 88.8, 93.2 um) drove a 45 um branch to island
# i34, which took 40 ps from a scan path that it also feeds and put global
# route's stage excess at +39.6 ps (runs/sg1066-eco2.rst).
export ECO_CELL_PLACEMENT = pins
# Patches on kept shapes stay: cut with the branch to spare_i34_inv1, the
# patch of the V2 landing at (62.29, 110.24) um on island i34's tie net left
# that landing under M2's minimum area.
ECO_KEEP_PATCHES = 1
GRADE_ECO_DIR = $(GRADE_ROOT)/build/sg1066_eco2/layout

# Threshold flavours of the grade's netlist and placement and of the ECO's
# final database, into the level's measurement folder
GRADE_VT_AREA_DIR = $(GRADE_ROOT)/build/sg1066_eco2/measure
VT_AREA_INPUTS = $(SYNTH_NETLIST_FILES) $(LAYOUT_DIR)/3_place.odb $(GRADE_ECO_DIR)/6_final.odb

GRADE_SIGNOFF_CONFIG = signoff/etamine_bgs_sg1066_eco2.toml
GRADE_SIGNOFF_DIR = build/sg1066_eco2/signoff
