# Equivalence of the synthesized and placed netlists to the RTL, and the
# four-state reset check. Read by the top Makefile after tools/tools.mk and
# flow/synth.mk, or alone: make -f tools/equivalence.mk TARGET, from the root.

SHELL := /bin/bash
EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef EQCHECK
include $(EQUIVALENCE_ROOT)/tools/tools.mk
endif
ifndef SYNTH_NETLIST
include $(EQUIVALENCE_ROOT)/flow/synth.mk
endif

# Each grade in its own build folder (build/eq and build/layout for the base).
EQUIVALENCE_BUILD = $(EQUIVALENCE_ROOT)/$(GRADE_DIR)/eq
EQUIVALENCE_JOB = python3 $(EQUIVALENCE_ROOT)/tools/eqcheck_job.py
EQUIVALENCE_NETLIST_SCRIPT = $(EQUIVALENCE_ROOT)/flow/stages/stage_netlist.tcl
EQUIVALENCE_WALL ?= 300
# Placement is the last stage of the CI flow; 3_scan_stitch is the first with chains.
EQUIVALENCE_STAGE ?= 3_place
EQUIVALENCE_LAYOUT_DIR ?= $(EQUIVALENCE_ROOT)/$(GRADE_DIR)/layout
# A grade with its own design description proves its netlists against that
# description's RTL; the base's is the job's default, design.json.
EQUIVALENCE_DESIGN = $(if $(filter-out design.json,$(GRADE_DESIGN)),--design $(EQUIVALENCE_ROOT)/$(GRADE_DESIGN))
XCHECK_BUILD = $(EQUIVALENCE_ROOT)/build/xcheck

# functional mode
# Scan is held off. scan_out is tied low in the RTL and driven by the chains
# after stitching, so the placed check takes it off both sides.
EQUIVALENCE_CONSTANTS = --constant scan_en=0 --constant test_mode=0
EQUIVALENCE_SCAN_OUTPUTS = --remove-output scan_out

.PHONY: eq-synth eq-place eq-route xcheck

# libraries
# The Liberty files of the layout's platform copy, as the flow lists them.
define equivalence_libraries
	@mkdir -p $(EQUIVALENCE_BUILD)
	$(MAKE) -s --no-print-directory -f $(EQUIVALENCE_ROOT)/flow/layout.mk LAYOUT_INNER=1 \
	  --eval 'equivalence-libraries: ; @echo $$(LIB_FILES) > $(EQUIVALENCE_BUILD)/libraries.txt' \
	  equivalence-libraries
endef

# check run
# The checker refuses a path through a symbolic link, and build/ is one, so
# it runs in the real folder; only exit 0 passes.
define equivalence_run
	set -o pipefail; cd "$$(realpath $(EQUIVALENCE_BUILD)/$(1))" && start=$$SECONDS && \
	{ $(EQCHECK) job.yaml 2>&1 | tee run.log; status=$$?; \
	  echo "equivalence $(1): exit $$status in $$((SECONDS - start)) s, report $$PWD/report.json"; \
	  exit $$status; }
endef

# RTL against the synthesized netlist, scan outputs kept
eq-synth: $(SYNTH_NETLIST)
	$(equivalence_libraries)
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/synth --candidate $(SYNTH_NETLIST) $(EQUIVALENCE_DESIGN) \
	  --libraries $(EQUIVALENCE_BUILD)/libraries.txt $(EQUIVALENCE_CONSTANTS) --parameter N_COMP=$(N_COMP) \
	  --wall $(EQUIVALENCE_WALL) --threads $(THREADS)
	$(call equivalence_run,synth)

# synthesized against placed netlist
# A direct RTL run on the placed netlist found no register relation within
# 900 s once the scan flops were in, so the proof goes through the
# synthesized netlist: eq-synth proves it equal to the RTL, this step the
# placed netlist equal to it, both in the same mode and constants.
eq-place: eq-synth
	$(MAKE) --no-print-directory -f $(EQUIVALENCE_ROOT)/flow/layout.mk \
	  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) LAYOUT_DIR=$(EQUIVALENCE_LAYOUT_DIR) $(patsubst 3_%,%,$(EQUIVALENCE_STAGE))
	@mkdir -p $(EQUIVALENCE_BUILD)/netlist
	EQUIVALENCE_DATABASE=$(EQUIVALENCE_LAYOUT_DIR)/$(EQUIVALENCE_STAGE).odb \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_BUILD)/netlist/$(EQUIVALENCE_STAGE).v \
	  $(PNR) $(EQUIVALENCE_NETLIST_SCRIPT) > $(EQUIVALENCE_BUILD)/netlist/$(EQUIVALENCE_STAGE).log 2>&1
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/place --golden $(SYNTH_NETLIST) \
	  --candidate $(EQUIVALENCE_BUILD)/netlist/$(EQUIVALENCE_STAGE).v \
	  --libraries $(EQUIVALENCE_BUILD)/libraries.txt $(EQUIVALENCE_CONSTANTS) $(EQUIVALENCE_SCAN_OUTPUTS) \
	  --drop-spares $(EQUIVALENCE_LAYOUT_DIR)/3_spares.csv --wall $(EQUIVALENCE_WALL) --threads $(THREADS)
	$(call equivalence_run,place)

# synthesized against routed netlist
# The same proof on the final database of make route, which must exist:
# this goal builds no layout. Spare cells leave the candidate as in eq-place.
eq-route: eq-synth
	@test -f $(EQUIVALENCE_LAYOUT_DIR)/6_final.odb || { echo "eq-route: no $(EQUIVALENCE_LAYOUT_DIR)/6_final.odb; run make route"; exit 1; }
	@mkdir -p $(EQUIVALENCE_BUILD)/netlist
	EQUIVALENCE_DATABASE=$(EQUIVALENCE_LAYOUT_DIR)/6_final.odb \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_BUILD)/netlist/6_final.v \
	  $(PNR) $(EQUIVALENCE_NETLIST_SCRIPT) > $(EQUIVALENCE_BUILD)/netlist/6_final.log 2>&1
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/route --golden $(SYNTH_NETLIST) \
	  --candidate $(EQUIVALENCE_BUILD)/netlist/6_final.v \
	  --libraries $(EQUIVALENCE_BUILD)/libraries.txt $(EQUIVALENCE_CONSTANTS) $(EQUIVALENCE_SCAN_OUTPUTS) \
	  --drop-spares $(EQUIVALENCE_LAYOUT_DIR)/3_spares.csv --wall $(EQUIVALENCE_WALL) --threads $(THREADS)
	$(call equivalence_run,route)

# A metal-only ECO: the patched RTL (ECO-1 and ECO-2, build/eco1) against
# the base's synthesized netlist with the ECO's deltas (eco_synth.v,
# flow/eco.mk), then that netlist against the ECO's routed netlist, with the
# spares that the ECO left unused taken off the candidate (those it used are
# logic now and stay). A netlist of the patched RTL synthesized anew has
# another register structure (17,381 storage cells against 17,388), and no
# register relation was found against it in 300 s.
# The ECO's folder: GRADE_ECO_DIR of the grade (flow/grades/sg1066_eco2.mk,
# the speed grade's ECO), else ECO-1 and ECO-2 on the base (build/eco1).
# eq-eco1-synth and eq-eco1 are the base's, into build/eq.
ECO_EQ_DESIGN = $(EQUIVALENCE_ROOT)/build/eco1/design.json
ECO_EQ_LAYOUT = $(or $(GRADE_ECO_DIR),$(EQUIVALENCE_ROOT)/build/eco1/layout)
.PHONY: eq-eco-synth eq-eco eq-eco1-synth eq-eco1
eq-eco1-synth: eq-eco-synth
eq-eco1: eq-eco
eq-eco-synth: eco1-sources
	@test -f $(ECO_EQ_LAYOUT)/eco_synth.v || { echo "eq-eco-synth: no $(ECO_EQ_LAYOUT)/eco_synth.v; run the ECO's layout"; exit 1; }
	$(equivalence_libraries)
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/eco-synth --design $(ECO_EQ_DESIGN) \
	  --candidate $(ECO_EQ_LAYOUT)/eco_synth.v \
	  --libraries $(EQUIVALENCE_BUILD)/libraries.txt $(EQUIVALENCE_CONSTANTS) --parameter N_COMP=$(N_COMP) \
	  --wall $(EQUIVALENCE_WALL) --threads $(THREADS)
	$(call equivalence_run,eco-synth)

eq-eco: eq-eco-synth
	@test -f $(ECO_EQ_LAYOUT)/6_final.odb || { echo "eq-eco: no $(ECO_EQ_LAYOUT)/6_final.odb; run the ECO's layout"; exit 1; }
	@mkdir -p $(EQUIVALENCE_BUILD)/netlist
	EQUIVALENCE_DATABASE=$(ECO_EQ_LAYOUT)/6_final.odb \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_BUILD)/netlist/eco_6_final.v \
	  $(PNR) $(EQUIVALENCE_NETLIST_SCRIPT) > $(EQUIVALENCE_BUILD)/netlist/eco_6_final.log 2>&1
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/eco --golden $(ECO_EQ_LAYOUT)/eco_synth.v \
	  --candidate $(EQUIVALENCE_BUILD)/netlist/eco_6_final.v \
	  --libraries $(EQUIVALENCE_BUILD)/libraries.txt $(EQUIVALENCE_CONSTANTS) $(EQUIVALENCE_SCAN_OUTPUTS) \
	  --drop-spares $(ECO_EQ_LAYOUT)/eco_spares_unused.csv --used-spares $(ECO_EQ_LAYOUT)/eco_spares_used.txt \
	  --wall $(EQUIVALENCE_WALL) --threads $(THREADS)
	$(call equivalence_run,eco)

# four-state reset check of the RTL
xcheck:
	python3 $(EQUIVALENCE_ROOT)/tests/xcheck/run.py --simulator "$(SIM)" --out $(XCHECK_BUILD)
