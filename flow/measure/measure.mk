# Measurements of the targets that sign-off does not judge, on the layout's databases.
# From the repository root: make measure|measure-clocks|measure-wirecap|measure-stage-slack|measure-ir-map|measure-scan-enable|path-groups|vt-area|worst-paths|measure-widenings

MEASURE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MEASURE_TARGETS := measure-clocks measure-wirecap measure-stage-slack measure-ir-map measure-scan-enable path-groups vt-area \
  worst-paths

ifndef MEASURE_INNER

# The measurements run in a make of their own, with the route stages' variables
# (views, corners, margins), as flow/route.mk does.
.PHONY: measure $(MEASURE_TARGETS)
$(MEASURE_TARGETS):
	+$(MAKE) --no-print-directory -f $(MEASURE_MK) MEASURE_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 $@

# All four run, and the target fails after them, when one misses.
measure:
	+$(MAKE) --no-print-directory -k -f $(MEASURE_MK) MEASURE_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 $@

# The widenings study (runs/widenings-study.rst) on saved copies of a run's
# databases (WIDENINGS_LAYOUT), into WIDENINGS_WORK, one try per NAME=FILE of
# WIDENINGS_TRIES, the first the reference; the router is $(PNR).
ifndef PNR
include $(dir $(MEASURE_MK))../../tools/tools.mk
endif
WIDENINGS_PLATFORM ?= build/platform/asap7
.PHONY: measure-widenings
measure-widenings:
	@[ -n "$(WIDENINGS_LAYOUT)" ] && [ -n "$(WIDENINGS_WORK)" ] && [ -n "$(WIDENINGS_TRIES)" ] || \
	  { echo "measure-widenings: give WIDENINGS_LAYOUT, WIDENINGS_WORK and WIDENINGS_TRIES" >&2; exit 2; }
	python3 $(dir $(MEASURE_MK))widenings/study.py --router "$(PNR)" --threads $(THREADS) \
	  --layout $(WIDENINGS_LAYOUT) --platform $(WIDENINGS_PLATFORM) --work $(WIDENINGS_WORK) \
	  $(addprefix --try ,$(WIDENINGS_TRIES))

else

include $(dir $(MEASURE_MK))../route.mk

MEASURE_SCRIPTS = $(LAYOUT_ROOT)/flow/measure
# Each grade measures into its own build folder (build/measure for the base).
export MEASURE_DIR = $(LAYOUT_ROOT)/$(GRADE_DIR)/measure
export MEASURE_PNR = $(PNR)
# OpenRCX runs in OpenROAD, which reads the layout as DEF.
export MEASURE_OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
# Sign-off's parasitics and IR are read from here when newer than the final DEF.
export MEASURE_SIGNOFF_DIR ?= $(LAYOUT_ROOT)/$(GRADE_SIGNOFF_DIR)
# A metal-only ECO on the layout (GRADE_ECO_DIR, flow/grades/sg1066_eco2.mk):
# its final database stands for the layout's; the stages before are the layout's.
export MEASURE_ECO_DIR = $(GRADE_ECO_DIR)

.PHONY: measure $(MEASURE_TARGETS)

# Each script runs one router session at a time: with -j 2 at most two run.
measure: measure-clocks measure-wirecap measure-stage-slack measure-ir-map

measure-clocks:
	cd $(MEASURE_SCRIPTS) && python3 clocks.py

measure-wirecap:
	cd $(MEASURE_SCRIPTS) && python3 wirecap.py

measure-stage-slack:
	cd $(MEASURE_SCRIPTS) && python3 stage_slack.py

measure-ir-map:
	cd $(MEASURE_SCRIPTS) && python3 ir_map.py

# The scan-enable study (runs/scan-enable-study.rst), after measure-wirecap;
# not part of make measure.
measure-scan-enable:
	cd $(MEASURE_SCRIPTS) && python3 scan_enable/study.py

# Path groups of a placed database (flow/measure/path_groups.tcl): each
# top-level unit's worst path, and each one-cycle recurrence of the clusterer
# and mixture units (flow/measure/recurrences.py, from the synthesized
# netlist) as a group of its own, with failing endpoints, TNS and endpoints
# under PLACE_SETUP_MARGIN; setup at SS in func on placement's estimate.
# Default: this grade's 3_place; another placement by PATH_GROUPS_DATABASE
# and PATH_GROUPS_NETLIST, into PATH_GROUPS_DIR.
PATH_GROUPS_DATABASE ?= $(RESULTS_DIR)/3_place.odb
PATH_GROUPS_NETLIST ?= $(SYNTH_NETLIST_FILES)
PATH_GROUPS_DIR ?= $(RESULTS_DIR)/path_groups
path-groups:
	@mkdir -p $(PATH_GROUPS_DIR)
	python3 $(MEASURE_SCRIPTS)/recurrences.py --netlist $(PATH_GROUPS_NETLIST) --unit u_clus --unit u_mix \
	  --out $(PATH_GROUPS_DIR)/recurrence_registers.tsv | tee $(PATH_GROUPS_DIR)/recurrence_registers.log
	set -o pipefail; for kind in units recurrences; do \
	  (cd $(PATH_GROUPS_DIR) && PATH_GROUPS_KIND=$$kind PATH_GROUPS_DATABASE=$(abspath $(PATH_GROUPS_DATABASE)) \
	    PATH_GROUPS_RECURRENCES=$(abspath $(PATH_GROUPS_DIR))/recurrence_registers.tsv PATH_GROUPS_DIR=$(abspath $(PATH_GROUPS_DIR)) \
	    $(PNR) $(MEASURE_SCRIPTS)/path_groups.tcl 2>&1 | tee $(PATH_GROUPS_DIR)/$$kind.log) || exit 1; \
	done

# Cell area and threshold flavours (flow/measure/vt_area.tcl) of the grade's
# synthesized netlist and placed database: one row each in
# VT_AREA_DIR/vt_area.tsv (RESULTS_DIR unless the grade gives
# GRADE_VT_AREA_DIR), made afresh.
VT_AREA_INPUTS ?= $(SYNTH_NETLIST_FILES) $(RESULTS_DIR)/3_place.odb
VT_AREA_DIR = $(or $(GRADE_VT_AREA_DIR),$(RESULTS_DIR))
vt-area:
	@mkdir -p $(VT_AREA_DIR)
	rm -f $(VT_AREA_DIR)/vt_area.tsv
	set -o pipefail; for input in $(VT_AREA_INPUTS); do \
	  (cd $(VT_AREA_DIR) && VT_AREA_INPUT=$$input VT_AREA_LABEL=$$(basename $$input) VT_AREA_OUT=$(VT_AREA_DIR)/vt_area.tsv \
	    $(PNR) $(MEASURE_SCRIPTS)/vt_area.tcl 2>&1 | grep '^vt area') || exit 1; \
	done

# Worst setup paths of the stages after the tree (flow/measure/worst_paths.tcl),
# each timed as its stage times it, summed up by worst_paths.py: hold buffers
# on each path, clock skew, kind of end, and the router's attribution of each
# endpoint under WORST_SLACK ps to logic, wire or skew. Into
# RESULTS_DIR/worst_paths; one session a stage.
WORST_STAGES ?= 4_repair 5_global_route 6_final
WORST_DIR ?= $(RESULTS_DIR)/worst_paths
export WORST_SLACK ?= 100
export WORST_COUNT ?= 300
worst-paths:
	@mkdir -p $(WORST_DIR)
	set -o pipefail; for stage in $(WORST_STAGES); do \
	  (cd $(WORST_DIR) && WORST_STAGE=$$stage WORST_DIR=$(WORST_DIR) $(PNR) $(MEASURE_SCRIPTS)/worst_paths.tcl \
	    > $(WORST_DIR)/$$stage.log 2>&1) || exit 1; \
	  python3 $(MEASURE_SCRIPTS)/worst_paths.py --report $(WORST_DIR)/$${stage}_setup.rpt \
	    --near $(WORST_DIR)/$${stage}_near.tsv | tee $(WORST_DIR)/$${stage}_summary.txt || exit 1; \
	done

endif
