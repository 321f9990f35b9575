# Layout stages, clock tree to final GDS, in the router.
# From the repository root: make [-f flow/route.mk] route|cts|cts_repair|global_route|detailed_route|route_eco|fill|final|gds|route-reports
# The top Makefile includes this file after flow/layout.mk. A stage reruns only when the
# content of its inputs or settings changes, as in flow/layout.mk.

ROUTE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ROUTE_TARGETS := route cts cts_repair global_route detailed_route route_eco fill final gds route-reports \
  route-signoff route-correlation views

ifndef ROUTE_INNER

# The stages run in a make of their own, with the layout stages' variables
# and rules, as those of flow/layout.mk do.
.PHONY: $(ROUTE_TARGETS)
$(ROUTE_TARGETS):
	+$(MAKE) --no-print-directory -f $(ROUTE_MK) ROUTE_INNER=1 LAYOUT_INNER=1 $@

else

include $(dir $(ROUTE_MK))layout.mk

# corners
# Setup at SS, hold at SS and FF, clock slew at TT; the macros have one typical
# view, read into each corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FUNC_SDC_FILE = $(LAYOUT_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(LAYOUT_ROOT)/constraints/shift.sdc

# clock tree
# Clock wires are estimated on M5, where the tree's trunks run: the platform's
# clock value is 51 ohm/um against 19 on M5.
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL
# Clock slew limit at SS, ps; sign-off allows 60 ps at TT, about 75 at SS.
export CTS_MAX_SLEW = 60
# Largest span of a leaf cluster, um; leaf slew at TT must stay under 60 ps.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 24

# stage margins
# CTS_SETUP_MARGIN, CTS_HOLD_MARGIN, GRT_SETUP_MARGIN, GRT_HOLD_MARGIN,
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are the grade's, with their derivation
# (flow/grades/, read by flow/layout.mk).

# Share of each slew and capacitance limit, in percent, that repairs keep in
# hand for the wires to come: a net that met its slew limit on placement
# estimates missed it by 11% on extracted wires (runs/).
export CTS_SLEW_MARGIN = 20
export GRT_SLEW_MARGIN = 10

# routing
export DETAILED_ROUTE_ITERATIONS = 64

ROUTE_VARIABLES = $(LAYOUT_VARIABLES) SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES FUNC_SDC_FILE SHIFT_SDC_FILE \
  CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SLEW CTS_CLUSTER_DIAMETER CTS_CLUSTER_SIZE \
  CTS_SETUP_MARGIN CTS_HOLD_MARGIN GRT_SETUP_MARGIN GRT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
  CTS_SLEW_MARGIN GRT_SLEW_MARGIN \
  DETAILED_ROUTE_ITERATIONS FILL_CELLS

# Every stage reads both modes' constraints.
ROUTE_COMMON = $(STAGE_COMMON) $(STAGES_DIR)/4_common.tcl $(SDC_PARAMETERS) $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE)

.PHONY: $(ROUTE_TARGETS)

route: gds route-reports $(RESULTS_DIR)/6_final_spare_check.rpt

# content stamps
define route_stamp
	$(if $(GRADE_FROZEN),$(error $(GRADE): $(@F): $(GRADE_FROZEN)))
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(ROUTE_VARIABLES),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# stages
# Stage NAME reads the stage before it and writes NAME.odb, NAME.def and NAME.log.
$(RESULTS_DIR)/4_cts.inputs: $(STAGES_DIR)/4_cts.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/3_place.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.inputs
	$(call run_stage,4_cts)

$(RESULTS_DIR)/4_repair.inputs: $(STAGES_DIR)/4_repair.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/4_cts.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/4_repair.odb: $(RESULTS_DIR)/4_repair.inputs
	$(call run_stage,4_repair)

$(RESULTS_DIR)/5_global_route.inputs: $(STAGES_DIR)/5_global_route.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/4_repair.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/5_global_route.odb: $(RESULTS_DIR)/5_global_route.inputs
	$(call run_stage,5_global_route)

$(RESULTS_DIR)/5_route.inputs: $(STAGES_DIR)/5_route.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/5_global_route.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.inputs
	$(call run_stage,5_route)

$(RESULTS_DIR)/6_eco.inputs: $(STAGES_DIR)/6_eco.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/5_route.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/6_eco.odb: $(RESULTS_DIR)/6_eco.inputs
	$(call run_stage,6_eco)

$(RESULTS_DIR)/6_fill.inputs: $(STAGES_DIR)/6_fill.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/6_eco.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/6_fill.odb: $(RESULTS_DIR)/6_fill.inputs
	$(call run_stage,6_fill)

$(RESULTS_DIR)/6_final.inputs: $(STAGES_DIR)/6_final.tcl $(ROUTE_COMMON) $(RESULTS_DIR)/6_fill.odb FORCE
	$(route_stamp)
$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.inputs
	$(call run_stage,6_final)

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cells' GDS.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(STAGES_DIR)/6_gds.py
	set -o pipefail; cd $(RESULTS_DIR) && klayout -zz -r $(STAGES_DIR)/6_gds.py \
	  -rd design=$(RESULTS_DIR)/6_final.def -rd out=$(RESULTS_DIR)/6_final.tmp.gds -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_FILES)" \
	  2>&1 | tee $(RESULTS_DIR)/6_gds.log
	mv $(RESULTS_DIR)/6_final.tmp.gds $@

cts: $(RESULTS_DIR)/4_cts.odb
cts_repair: $(RESULTS_DIR)/4_repair.odb
global_route: $(RESULTS_DIR)/5_global_route.odb
detailed_route: $(RESULTS_DIR)/5_route.odb
route_eco: $(RESULTS_DIR)/6_eco.odb
fill: $(RESULTS_DIR)/6_fill.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

# hand-off views
# For the chip's integration, in $(RESULTS_DIR)/views: GDS, LEF abstract,
# netlists, SPEF, both modes' SDC, and a Liberty view per corner, each corner
# in a session of its own. The kit has one extraction rule set, so one SPEF
# serves every corner. A grade that reads another's layout gives its own
# folders, GRADE_VIEWS_DIR and GRADE_VIEWS_LOG_DIR (flow/grades/sg1066_800.mk).
# Set here, never taken from the environment: VIEWS_DIR is exported to the
# view stages, and a make of another layout folder started from this one
# (ECO-1's views) must not inherit this folder's views.
VIEWS_DIR = $(or $(GRADE_VIEWS_DIR),$(RESULTS_DIR)/views)
VIEWS_LOG_DIR = $(or $(GRADE_VIEWS_LOG_DIR),$(RESULTS_DIR))
export VIEWS_DIR
export READBACK_VIEWS = $(VIEWS_DIR)
VIEW_CORNERS = slow typical fast

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/6_final.odb $(STAGES_DIR)/7_abstract.tcl $(ROUTE_COMMON)
	@mkdir -p $(VIEWS_DIR)
	set -o pipefail; cd $(RESULTS_DIR) && $(PNR) $(STAGES_DIR)/7_abstract.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/7_abstract.log

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: \
    $(RESULTS_DIR)/6_final.odb $(STAGES_DIR)/7_timing_model.tcl $(STAGE_COMMON) $(SDC_PARAMETERS) $(FUNC_SDC_FILE)
	@mkdir -p $(VIEWS_DIR)
	set -o pipefail; cd $(RESULTS_DIR) && VIEW_CORNER=$* $(PNR) $(STAGES_DIR)/7_timing_model.tcl 2>&1 \
	  | tee $(VIEWS_LOG_DIR)/7_timing_model_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/6_final.spef $@

# read-back
# Last, each view is read by the tool that consumes it, and one that does not
# read fails the build: the LEF with the technology LEF in the router against
# the routed database, each Liberty view in timing against the flat block at
# its corner, both netlists linked with the cell and macro views, each SDC on
# the linked netlist. One line a check in $(VIEWS_DIR)/readback.txt.
READBACK_COMMON = $(STAGE_COMMON) $(STAGES_DIR)/7_readback_common.tcl
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
define run_readback
	set -o pipefail; cd $(RESULTS_DIR) && $(strip $(2) $(PNR)) $(STAGES_DIR)/7_readback_$(1).tcl 2>&1 \
	  | tee $(VIEWS_LOG_DIR)/7_readback_$(1)$(3).log
endef

# The abstract writer also writes the netlists and the SDC.
$(VIEWS_DIR)/readback_lef.txt: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(RESULTS_DIR)/6_final.odb \
    $(STAGES_DIR)/7_readback_lef.tcl $(READBACK_COMMON)
	$(call run_readback,lef)
$(VIEWS_DIR)/readback_netlist.txt: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(RESULTS_DIR)/6_final.odb \
    $(STAGES_DIR)/7_readback_netlist.tcl $(READBACK_COMMON)
	$(call run_readback,netlist)
$(VIEWS_DIR)/readback_sdc.txt: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(STAGES_DIR)/7_readback_sdc.tcl $(READBACK_COMMON)
	$(call run_readback,sdc)

# Flat timing at a corner from the driver-free SDC, once every corner's model
# stage, each of which rewrites that file, is done; then the model against it.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/readback_flat_$(corner).tsv): $(VIEWS_DIR)/readback_flat_%.tsv: \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) $(RESULTS_DIR)/6_final.odb \
    $(STAGES_DIR)/7_readback_flat.tcl $(READBACK_COMMON)
	$(call run_readback,flat,VIEW_CORNER=$*,_$*)
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/readback_lib_$(corner).txt): $(VIEWS_DIR)/readback_lib_%.txt: \
    $(VIEWS_DIR)/readback_flat_%.tsv $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(STAGES_DIR)/7_readback_lib.tcl $(READBACK_COMMON)
	$(call run_readback,lib,VIEW_CORNER=$*,_$*)

READBACK_RECORDS = $(VIEWS_DIR)/readback_lef.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/readback_lib_$(corner).txt) \
  $(VIEWS_DIR)/readback_netlist.txt $(VIEWS_DIR)/readback_sdc.txt
$(VIEWS_DIR)/readback.txt: $(READBACK_RECORDS) $(VIEW_FILES)
	cat $(READBACK_RECORDS) > $@

views: $(VIEW_FILES) $(VIEWS_DIR)/readback.txt

# pictures
# Small PNGs for runs/: the routed layout, and congestion at global route.
ROUTE_REPORTS_DIR = $(RESULTS_DIR)/route_reports
IMAGE_RESOLUTION = 0.5

$(ROUTE_REPORTS_DIR)/routed.png: $(RESULTS_DIR)/6_final.odb $(REPORTS_SCRIPTS)/route_image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  $(VIEWER) $(REPORTS_SCRIPTS)/route_image.tcl > $(ROUTE_REPORTS_DIR)/routed.log 2>&1

$(ROUTE_REPORTS_DIR)/congestion.png: $(RESULTS_DIR)/5_global_route.odb $(REPORTS_SCRIPTS)/route_congestion.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(RESULTS_DIR)/5_global_route.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  $(VIEWER) $(REPORTS_SCRIPTS)/route_congestion.tcl > $(ROUTE_REPORTS_DIR)/congestion.log 2>&1

route-reports: $(ROUTE_REPORTS_DIR)/routed.png $(ROUTE_REPORTS_DIR)/congestion.png

# sign-off of the routed design
# Timing, limits, clocks and routing only: minutes, where a whole run takes twenty.
# The grade's configuration, into its build folder (build/signoff-route for the base).
ROUTE_SIGNOFF_DIR = $(LAYOUT_ROOT)/$(GRADE_DIR)/signoff-route
route-signoff: $(RESULTS_DIR)/6_final.gds
	cd $(LAYOUT_ROOT) && signoff run $(GRADE_SIGNOFF_CONFIG) --only slack,electrical,clocks,routing \
	  --out $(ROUTE_SIGNOFF_DIR) -j $(THREADS)

# stage slack correlation
# Each stage's endpoint slack, as that stage times it, against the last
# sign-off run's.
SLACK_STAGES = 3_place 4_repair 5_global_route 6_final
$(foreach stage,$(SLACK_STAGES),$(RESULTS_DIR)/$(stage)_slacks.tsv): $(RESULTS_DIR)/%_slacks.tsv: \
    $(RESULTS_DIR)/%.odb $(REPORTS_SCRIPTS)/endpoint_slacks.tcl $(ROUTE_COMMON)
	set -o pipefail; cd $(RESULTS_DIR) && SLACK_STAGE=$* $(PNR) $(REPORTS_SCRIPTS)/endpoint_slacks.tcl 2>&1 \
	  | tee $(RESULTS_DIR)/$*_slacks.log

route-correlation: $(foreach stage,$(SLACK_STAGES),$(RESULTS_DIR)/$(stage)_slacks.tsv) $(REPORTS_SCRIPTS)/route_correlation.py
	python3 $(REPORTS_SCRIPTS)/route_correlation.py --layout $(RESULTS_DIR) --signoff $(ROUTE_SIGNOFF_DIR)

endif
