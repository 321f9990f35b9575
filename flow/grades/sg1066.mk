# Grade sg1066: clk_core at 937.5 ps (1066.7 MHz), on the base's outline and
# pins, from the frozen RTL with ECO-1's patch (eco/eco.mk, eco1-only-sources):
# route sg1066-r4, the die that ECO-2 reaches as a metal-only ECO
# (flow/grades/sg1066_eco2.mk).
# What this file does not set is the base's (flow/grades/base.mk).
include $(GRADE_ROOT)/flow/grades/base.mk

GRADE_DIR = build/sg1066

# the patched copies of eco1-only-sources; the frozen RTL is only read
GRADE_DESIGN = build/eco1-only/design.json

# Synthesis at high effort (tools/tools.mk turns the word into the tool's
# option), against the same constraints and period: at the default effort
# the grade's netlist was 9,379.7 um2, 27.8 um2 over the 53% starting
# utilization of the L's core; its growth over the base (+92.5 um2) is the
# period's (the same sources at 1250 ps give 9,275.6 um2), in other logic and
# x2 buffers. High effort searches longer for the same period and gives
# 9,235.3 um2 (52.53%), with 3 ps to spare by the synthesis estimate (1 ps
# at the default). The area goal gave the default's netlist byte for byte.
# runs/sg1066-utilization.rst.
GRADE_SYNTH_EFFORT = high

# Sign-off reads the grade's own description (make sg1066-design): the
# sources above with clk_core's period_ns and target_ns at the grade's period
# (flow/grades/grade_design.py), which the bench runs at and the SDC must meet.
GRADE_SIGNOFF_CONFIG = signoff/etamine_bgs_sg1066.toml
GRADE_SIGNOFF_DIR = build/sg1066/signoff

# The period, and all that the SDCs work out from it (scan ports' budget,
# reset and crossing bounds), come from this file alone; port budgets stay the
# base's, the outside delays of the locked limits.
export SDC_PARAMETERS = $(GRADE_ROOT)/constraints/grades/sg1066.sdc

# Outline: the base's die, 217.296 x 144.72 um (release 1.2's 2_floorplan.json),
# given rather than sized, so that the grade takes the base's slot in the SoC
# (locked goal die_area_um2). The notch, macros and pin edges follow from it
# as in the base; each pin is placed at the shape of the base's floorplan,
# which sign-off's [frozen] pins compares with the base's final DEF.
export FLOORPLAN_DIE_UM = 217.296 144.720
export FLOORPLAN_PINS_DEF = $(GRADE_ROOT)/build/layout/2_floorplan.def

# stage margins
# Derived for this grade by the base's method (doc/plan.rst, "Speed grade
# sg1066", "Stage margins"): least margin = worst excess of the stage at
# margin 0 less 38 ps, against sign-off's SS parasitics of runs sg1066-r1
# to sg1066-r3.
# Placement: least 205.8 ps (R1), 182.3 ps (R2); 240 keeps 34 ps.
export PLACE_SETUP_MARGIN = 240
# After the tree: least 77.7 ps (R1 at 75), 80.1 ps (R2 at 80), both at
# u_clus.u_close.members, which global route's repair sizes down for area to
# its own margin; R2 ran at 80 and missed the 38 ps bound by 0.1 ps.
# R3 at 85: excess +11.1 ps, within the bound (least 58.1 ps); R4 +24.5 ps.
export CTS_SETUP_MARGIN = 85
export CTS_HOLD_MARGIN = 15
# Global route: least 4.1 ps (R1), 5.6 ps (R2); 30 stays for the repairs'
# own aim.
export GRT_SETUP_MARGIN = 30
export GRT_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
