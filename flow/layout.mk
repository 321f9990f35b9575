# Layout stages, floorplan to placement, in the router.
# From the repository root: make [-f flow/layout.mk] place|route_trial|layout-reports|layout-check
# A stage reruns only when the content of its inputs or settings changes.

LAYOUT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
LAYOUT_ROOT := $(abspath $(dir $(LAYOUT_MK))/..)
LAYOUT_TARGETS := layout layout-platform floorplan pdn scan_swap global_place spares scan_stitch place route_trial \
  layout-reports layout-check spare-check spare-check-broken

ifndef LAYOUT_INNER

# The stages run in a make of their own, which reads the platform's
# variables; included in another makefile, they would reach its flows.
.PHONY: $(LAYOUT_TARGETS)
$(LAYOUT_TARGETS):
	+$(MAKE) --no-print-directory -f $(LAYOUT_MK) LAYOUT_INNER=1 $@

else

include $(LAYOUT_ROOT)/tools/tools.mk
THREADS = 4

# platform
# Run-time copy of the installed kit, made by flow/platform/make_platform.sh.
PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR := $(LAYOUT_ROOT)/build/platform/asap7
include $(LAYOUT_ROOT)/flow/config.mk
include $(PLATFORM_DIR)/config.mk

# grade: build folder, constraint parameters, outline and stage margins
# (flow/grades/GRADE.mk; GRADE=base unless given)
include $(LAYOUT_ROOT)/flow/grade.mk

# inputs
SYNTH_NETLIST ?= $(LAYOUT_ROOT)/$(GRADE_DIR)/synth/1_2_yosys.v
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
LAYOUT_DIR ?= $(LAYOUT_ROOT)/$(GRADE_DIR)/layout
export RESULTS_DIR = $(abspath $(LAYOUT_DIR))
export LAYOUT_THREADS = $(THREADS)

# floorplan
# 53% of the L's core holds the netlist's cells and macros.
export CORE_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.5
export NOTCH_FRACTION = 0.4
export CORE_MARGIN = 2.16
export RING_CHANNEL_WIDTH = 22
export RING_STACK_GAP = 2.16
export CLUSTER_CHANNEL_WIDTH = 20
export CLUSTER_CENTER_FRACTION = 0.45
export NOTCH_PIN_LENGTH = 0.4
export NOTCH_PIN_KEEPOUT = 1.0
export TAP_DISTANCE = 25

# power grid
export PDN_CORE_PITCH = 10.8
export PDN_RING_PITCH = 2.7

# scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_HOST = 1

# spare islands (doc/plan.rst, Spare cells)
# One name prefix for every spare cell and tie net, so that the spare list
# and an ECO find them by query.
export SPARE_PREFIX = spare_
# Grid pitch over the L, um: about 1.5% of the standard-cell area with the
# edge and host islands, and every register within about 17 um of an island.
export SPARE_PITCH = 24
# Edge islands' distance from the core edge, um: beside the port logic.
export SPARE_EDGE_INSET = 4
# An island's two rows, role:master:count:tie each (tie: the island's tie
# cell that holds the inputs, hi or lo). Flops are the chains' SDFHx1; delay
# buffers are the BUFx2 that hold repair inserts; ties are the flow's.
export SPARE_ROW_LOWER = sdff:SDFHx1_ASAP7_75t_R:2:lo tiehi:TIEHIx1_ASAP7_75t_L:1:- tielo:TIELOx1_ASAP7_75t_L:1:- \
  dly:BUFx2_ASAP7_75t_R:2:lo buf:BUFx4_ASAP7_75t_R:1:lo inv:INVx1_ASAP7_75t_R:2:hi
export SPARE_ROW_UPPER = nand2:NAND2x1_ASAP7_75t_R:2:hi nor2:NOR2x1_ASAP7_75t_R:2:lo aoi21:AOI21x1_ASAP7_75t_R:1:hi \
  oai21:OAI21x1_ASAP7_75t_R:1:lo aoi22:AOI22x1_ASAP7_75t_R:1:hi oai22:OAI22x1_ASAP7_75t_R:1:lo \
  xor2:XOR2x2_ASAP7_75t_R:1:lo xnor2:XNOR2x2_ASAP7_75t_R:1:hi ao22:AO22x1_ASAP7_75t_R:1:lo

# placement
# Trial routes of one netlist: 274 gcell edges over capacity at a density
# of 0.62, 207 at 0.58, 188 at 0.56, 211 at 0.54; cells fill 0.51 of the
# free area.
export PLACE_DENSITY = 0.56

# PLACE_SETUP_MARGIN, the setup slack that placement's repair keeps in hand,
# is the grade's (flow/grades/).

# Placement's estimate forecasts extraction from the kit's rules, which see
# each wire's neighbours; global route keeps the fitted table
# (flow/platform/README.rst, wire capacitance)
export PLACE_FORECAST_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Share of the slew and capacitance limits that placement's repair keeps in
# hand, as the tree's repair does, so that later repairs split no net for them
export PLACE_SLEW_MARGIN = 20

# Layers of the scan-enable tree's leaf nets, which end on the scan flops' M2
# SE pin bars and span some 17 um: the pin layer and the one above, where the
# router put 61% of their wire when free (route R7a). Set at placement, so
# that the estimate takes the router's layers (runs/scan-enable-study.rst).
# M2-M7, the whole signal range, leaves them free (control run R8b).
export SCAN_ENABLE_LAYERS = M2-M3

LAYOUT_VARIABLES = DESIGN_NAME SDC_FILE SDC_PARAMETERS FLOORPLAN_DIE_UM FLOORPLAN_PINS_DEF LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
  PLACE_SITE TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORE_UTILIZATION DIE_ASPECT_RATIO NOTCH_FRACTION \
  CORE_MARGIN RING_CHANNEL_WIDTH RING_STACK_GAP CLUSTER_CHANNEL_WIDTH CLUSTER_CENTER_FRACTION \
  NOTCH_PIN_LENGTH NOTCH_PIN_KEEPOUT TAP_DISTANCE PDN_CORE_PITCH PDN_RING_PITCH \
  SCAN_CHAINS_CORE SCAN_CHAINS_HOST SPARE_PREFIX SPARE_PITCH SPARE_EDGE_INSET SPARE_ROW_LOWER SPARE_ROW_UPPER PLACE_DENSITY PLACE_SETUP_MARGIN PLACE_FORECAST_RULES PLACE_SLEW_MARGIN SCAN_ENABLE_LAYERS THREADS

STAGES_DIR = $(LAYOUT_ROOT)/flow/stages
REPORTS_SCRIPTS = $(LAYOUT_ROOT)/flow/reports
PLATFORM_SCRIPT = $(LAYOUT_ROOT)/flow/platform/make_platform.sh
STAGE_COMMON = $(STAGES_DIR)/common.tcl

.PHONY: $(LAYOUT_TARGETS) FORCE
.DELETE_ON_ERROR:

layout: place route_trial layout-reports

# content stamps
# FILE.inputs holds the hashes of a step's inputs and its settings, and is
# rewritten only when they differ, so make's times follow content.
define input_stamp
	$(if $(GRADE_FROZEN),$(error $(GRADE): $(@F): $(GRADE_FROZEN)))
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(LAYOUT_VARIABLES),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# platform copy
PLATFORM_STAMP = $(LAYOUT_ROOT)/build/platform/asap7.inputs
$(PLATFORM_STAMP): $(PLATFORM_SCRIPT) $(LAYOUT_ROOT)/flow/platform/rc_table.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PLATFORM_SCRIPT) $(LAYOUT_ROOT)/flow/platform/rc_table.tcl; echo '$(PLATFORM_SOURCE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	$(PLATFORM_SCRIPT) $(PLATFORM_SOURCE) $(PLATFORM_DIR)
	touch $@
layout-platform: $(PLATFORM_DIR)/config.mk

# stages
# Each stage reads the last one's database and writes NAME.odb, NAME.def and NAME.log.
define run_stage
	$(if $(GRADE_FROZEN),$(error $(GRADE): $(1): $(GRADE_FROZEN)))
	@mkdir -p $(RESULTS_DIR)
	set -o pipefail; cd $(RESULTS_DIR) && $(PNR) $(STAGES_DIR)/$(1).tcl 2>&1 | tee $(RESULTS_DIR)/$(1).log
endef

$(RESULTS_DIR)/2_floorplan.inputs: $(STAGES_DIR)/2_floorplan.tcl $(STAGE_COMMON) $(SYNTH_NETLIST_FILES) $(SDC_FILE) \
    $(SDC_PARAMETERS) $(FLOORPLAN_PINS_DEF) $(PLATFORM_STAMP) FORCE
	$(input_stamp)
$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.inputs
	$(call run_stage,2_floorplan)

$(RESULTS_DIR)/2_pdn.inputs: $(STAGES_DIR)/2_pdn.tcl $(STAGE_COMMON) $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/2_pdn.inputs
	$(call run_stage,2_pdn)

$(RESULTS_DIR)/3_scan_swap.inputs: $(STAGES_DIR)/3_scan_swap.tcl $(STAGE_COMMON) $(RESULTS_DIR)/2_pdn.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_scan_swap.odb: $(RESULTS_DIR)/3_scan_swap.inputs
	$(call run_stage,3_scan_swap)

$(RESULTS_DIR)/3_global_place.inputs: $(STAGES_DIR)/3_global_place.tcl $(STAGE_COMMON) $(RESULTS_DIR)/3_scan_swap.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_global_place.odb: $(RESULTS_DIR)/3_global_place.inputs
	$(call run_stage,3_global_place)

$(RESULTS_DIR)/3_spares.inputs: $(STAGES_DIR)/3_spares.tcl $(STAGES_DIR)/spares.tcl $(STAGE_COMMON) $(RESULTS_DIR)/3_global_place.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_spares.odb: $(RESULTS_DIR)/3_spares.inputs
	$(call run_stage,3_spares)

$(RESULTS_DIR)/3_scan_stitch.inputs: $(STAGES_DIR)/3_scan_stitch.tcl $(STAGE_COMMON) $(RESULTS_DIR)/3_spares.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_scan_stitch.odb: $(RESULTS_DIR)/3_scan_stitch.inputs
	$(call run_stage,3_scan_stitch)

$(RESULTS_DIR)/3_place.inputs: $(STAGES_DIR)/3_place.tcl $(STAGE_COMMON) $(RESULTS_DIR)/3_scan_stitch.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.inputs
	$(call run_stage,3_place)

$(RESULTS_DIR)/3_route_trial.inputs: $(STAGES_DIR)/3_route_trial.tcl $(STAGE_COMMON) $(RESULTS_DIR)/3_place.odb FORCE
	$(input_stamp)
$(RESULTS_DIR)/3_route_trial.odb: $(RESULTS_DIR)/3_route_trial.inputs
	$(call run_stage,3_route_trial)

# reports
# Pictures by OpenROAD offscreen; congestion from its own global route of the placed DEF.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
REPORTS_DIR = $(RESULTS_DIR)/reports

$(REPORTS_DIR)/layout.png: $(RESULTS_DIR)/3_place.odb $(REPORTS_SCRIPTS)/layout_image.tcl
	@mkdir -p $(REPORTS_DIR)
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_DIR=$(REPORTS_DIR) $(VIEWER) $(REPORTS_SCRIPTS)/layout_image.tcl > $(REPORTS_DIR)/layout_image.log 2>&1

# Placement picture with the spare islands outlined
$(REPORTS_DIR)/spares.png: $(RESULTS_DIR)/3_place.odb $(REPORTS_SCRIPTS)/spare_image.tcl $(REPORTS_SCRIPTS)/mark_boxes.py
	@mkdir -p $(REPORTS_DIR)
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$(REPORTS_DIR)/spares_plain.png IMAGE_BOXES=$(REPORTS_DIR)/spares_boxes.txt \
	  $(VIEWER) $(REPORTS_SCRIPTS)/spare_image.tcl > $(REPORTS_DIR)/spare_image.log 2>&1
	python3 $(REPORTS_SCRIPTS)/mark_boxes.py --image $(REPORTS_DIR)/spares_plain.png \
	  --area $$(sed -n 's/^spare_image: area //p' $(REPORTS_DIR)/spare_image.log) \
	  --boxes $(REPORTS_DIR)/spares_boxes.txt --out $@

$(REPORTS_DIR)/congestion.csv: $(RESULTS_DIR)/3_place.odb $(REPORTS_SCRIPTS)/congestion.tcl
	@mkdir -p $(REPORTS_DIR)
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_DIR=$(REPORTS_DIR) $(VIEWER) $(REPORTS_SCRIPTS)/congestion.tcl > $(REPORTS_DIR)/congestion.log 2>&1

$(REPORTS_DIR)/layout_figures.txt: $(REPORTS_DIR)/congestion.csv $(RESULTS_DIR)/3_route_trial.odb $(REPORTS_DIR)/ir_estimate.log \
    $(REPORTS_SCRIPTS)/layout_figures.py $(REPORTS_SCRIPTS)/layout_db.py
	python3 $(REPORTS_SCRIPTS)/layout_figures.py --layout $(RESULTS_DIR) --platform $(PLATFORM_DIR) --out $(REPORTS_DIR)

# Static IR estimate at the slow corner's supply
export SUPPLY_VOLTAGE = 0.63
$(REPORTS_DIR)/ir_estimate.log: $(RESULTS_DIR)/3_place.odb $(REPORTS_SCRIPTS)/ir_estimate.tcl
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; cd $(RESULTS_DIR) && $(PNR) $(REPORTS_SCRIPTS)/ir_estimate.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

layout-reports: $(REPORTS_DIR)/layout.png $(REPORTS_DIR)/spares.png $(REPORTS_DIR)/layout_figures.txt $(REPORTS_DIR)/ir_estimate.log

# floorplan and scan targets
layout-check: $(RESULTS_DIR)/3_place.odb
	python3 $(LAYOUT_ROOT)/tests/floorplan_check.py --layout $(RESULTS_DIR) --platform $(PLATFORM_DIR) --dont-use "$(DONT_USE_CELLS)"

# spare check
# The stage's database against the spare stage's list; fails on a missing,
# moved, resized or reconnected spare. The broken target removes one spare
# from a copy and passes only if the check then fails with that spare missing.
SPARE_STAGE ?= 3_place
SPARE_SCRIPTS = $(STAGES_DIR)/spare_check.tcl $(STAGES_DIR)/spares.tcl $(STAGE_COMMON)
$(RESULTS_DIR)/%_spare_check.rpt: $(RESULTS_DIR)/%.odb $(RESULTS_DIR)/3_spares.odb $(SPARE_SCRIPTS)
	set -o pipefail; cd $(RESULTS_DIR) && SPARE_DATABASE=$< SPARE_LIST=$(RESULTS_DIR)/3_spares.csv SPARE_REPORT=$@.tmp \
	  $(PNR) $(STAGES_DIR)/spare_check.tcl 2>&1 | tee $(RESULTS_DIR)/$*_spare_check.log
	mv $@.tmp $@
spare-check: $(RESULTS_DIR)/$(SPARE_STAGE)_spare_check.rpt

SPARE_BROKEN_DIR = $(RESULTS_DIR)/spare-broken
spare-check-broken: $(RESULTS_DIR)/$(SPARE_STAGE).odb $(RESULTS_DIR)/3_spares.odb $(SPARE_SCRIPTS) $(STAGES_DIR)/spare_break.tcl
	@mkdir -p $(SPARE_BROKEN_DIR)
	cd $(RESULTS_DIR) && SPARE_DATABASE=$(RESULTS_DIR)/$(SPARE_STAGE).odb SPARE_LIST=$(RESULTS_DIR)/3_spares.csv \
	  SPARE_BROKEN=$(SPARE_BROKEN_DIR)/$(SPARE_STAGE).odb $(PNR) $(STAGES_DIR)/spare_break.tcl > $(SPARE_BROKEN_DIR)/break.log 2>&1
	@removed=$$(sed -n 's/^spare break: removed \([^ ]*\) .*/\1/p' $(SPARE_BROKEN_DIR)/break.log); \
	if [ -z "$$removed" ]; then echo "spare-check-broken: no spare removed, see $(SPARE_BROKEN_DIR)/break.log"; exit 1; fi; \
	if cd $(RESULTS_DIR) && SPARE_DATABASE=$(SPARE_BROKEN_DIR)/$(SPARE_STAGE).odb SPARE_LIST=$(RESULTS_DIR)/3_spares.csv \
	    SPARE_REPORT=$(SPARE_BROKEN_DIR)/$(SPARE_STAGE)_spare_check.rpt $(PNR) $(STAGES_DIR)/spare_check.tcl \
	    > $(SPARE_BROKEN_DIR)/check.log 2>&1; then \
	  echo "spare-check-broken: the check passed a copy without $$removed"; exit 1; fi; \
	grep -x "FAULT $$removed: missing" $(SPARE_BROKEN_DIR)/$(SPARE_STAGE)_spare_check.rpt || \
	  { echo "spare-check-broken: the check failed without naming $$removed missing"; exit 1; }; \
	echo "spare-check-broken: the check failed on a copy without $$removed, as it must"

floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
scan_swap: $(RESULTS_DIR)/3_scan_swap.odb
global_place: $(RESULTS_DIR)/3_global_place.odb
spares: $(RESULTS_DIR)/3_spares.odb
scan_stitch: $(RESULTS_DIR)/3_scan_stitch.odb
place: $(RESULTS_DIR)/3_place.odb
route_trial: $(RESULTS_DIR)/3_route_trial.odb

FORCE:

endif
