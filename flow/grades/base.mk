# Grade base: release 1.2's part, clk_core at 1250 ps (800 MHz).
# A grade file gives what differs between speed grades of the block, and no
# more: build folder, sources, constraint parameters, outline and stage
# margins. Everything else (synthesis settings, floorplan, flow stages,
# measurements) comes from the one set of files that every grade reads.
# flow/grade.mk reads the file of GRADE (default base).

# build folder: synthesis in GRADE_DIR/synth, layout in GRADE_DIR/layout
GRADE_DIR = build

# design description whose files synthesis reads
GRADE_DESIGN = design.json

# sign-off: the configuration, and the folder of its whole run, whose
# parasitics and IR the measurements read (flow/measure/measure.mk)
GRADE_SIGNOFF_CONFIG = signoff/etamine_bgs.toml
GRADE_SIGNOFF_DIR = build/signoff/etamine_bgs

# Synthesis: its effort (GRADE_SYNTH_EFFORT, one of SYNTH_EFFORTS in
# tools/tools.mk, which makes it the tool's option) and a period that
# synthesis alone aims at (GRADE_SYNTH_PERIOD, ps; tools/synth.tcl).
# None here: the base synthesizes at the default effort against its
# constraints.
GRADE_SYNTH_EFFORT =
GRADE_SYNTH_PERIOD =

# Constraint parameters: a file read ahead of constraints/func.sdc and
# shift.sdc in every tool, which sets the Tcl variables that they read (the
# clk_core period). None here, so that the SDCs' own values, the base's,
# stand.
export SDC_PARAMETERS =

# Outline: none given, so the floorplan sizes the die from CORE_UTILIZATION
# and the netlist's area, and places the pins itself (flow/layout.mk).
export FLOORPLAN_DIE_UM =
export FLOORPLAN_PINS_DEF =

# stage margins
# Slack in ps that each stage's repair keeps in hand. Each is the least that
# keeps every endpoint's stage slack, less the margin, within 38 ps of its
# sign-off slack, from flow/reports/route_correlation.py on route-r2 (runs/).
# Placement repairs setup alone, on ideal clocks, with PLACE_SETUP_MARGIN
# (240 ps, flow/platform/README.rst): the hold buffers that
# the tree's repair adds to short paths (input ports, scan chains) and later
# restructuring take up to that much setup slack from endpoints that keep
# plenty at sign-off. It repairs no hold, so it has no hold margin.
export PLACE_SETUP_MARGIN = 240
# After the tree, on placement estimates with propagated clocks: setup read
# up to 103 ps above sign-off (65.3 least, route-r3), hold up to 25 ps (0
# least). The hold margin leaves no more than 10 ps to the later repairs.
# The base with spare islands (release 1.2's layout) read up to 110.4 ps at
# the ring macros' write-data pins: least 72.5 ps for the 38 ps bound, so 75.
# No endpoint comes within 200 ps of it after the tree, so the repair does
# not act on it and the layout is the same (runs/release-1.2.rst).
export CTS_SETUP_MARGIN = 75
export CTS_HOLD_MARGIN = 15
# On global routes: setup up to 42 ps above sign-off (4 least), hold 17 (0);
# with the fitted RC table the least margin that holds the target was 30 ps
# (run rc2, flow/platform/README.rst).
export GRT_SETUP_MARGIN = 30
export GRT_HOLD_MARGIN = 10
# On extracted routes in the ECO: the router's extraction read setup up to
# 9 ps and hold up to 9 ps above sign-off. A 10 ps hold margin padded 1,205
# ends for 2.5 ps of sign-off hold and cost global route's correlation 12 ps
# (route-r3); 5 ps padded 151 and left +12 ps (route-r2).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
