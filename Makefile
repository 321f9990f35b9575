# Etamine-BGS: build, flow and checks.
# Tool commands come from tools/tools.mk; stages from flow/*.mk.

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
N_COMP ?= 2
THREADS ?= 4
# Cores for sign-off's own tool runs; the layout's thread count stays pinned
# (flow/layout.mk), since its results repeat exactly only at a fixed count.
SIGNOFF_THREADS ?= $(THREADS)

.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/synth.mk
-include flow/layout.mk
-include flow/route.mk
-include flow/eco.mk
-include eco/eco.mk
-include tools/equivalence.mk
-include tests/scan/scan.mk
-include tests/latency/latency.mk
-include flow/measure/measure.mk

SIGNOFF_CONFIG := signoff/etamine_bgs.toml

# The layout stages run in sub-makes that do not know synthesis: build the
# netlist first.
LAYOUT_GOALS := floorplan pdn scan_swap global_place spares scan_stitch place route_trial layout \
  layout-reports layout-check spare-check spare-check-broken $(ROUTE_TARGETS)
$(LAYOUT_GOALS): $(SYNTH_NETLIST)

.PHONY: help test test-model unit bench function early-place signoff slack vectors views-refresh

help:
	@echo "make test         CI: model tests, bench with coverage and mutants, flow through placement,"
	@echo "                  early sign-off, floorplan check, equivalence, reset and scan checks"
	@echo "make unit         unit tests of the datapath, control, clusterer and mixture units"
	@echo "make synth        synthesis into $(BUILD)/synth"
	@echo "make place        layout stages floorplan to placement into $(BUILD)/layout"
	@echo "make route        clock trees, routing, fill and GDS into $(BUILD)/layout"
	@echo "make views        hand-off views of the routed block into $(BUILD)/layout/views"
	@echo "make views-refresh copy the six small built views into views/ for committing (LAYOUT_DIR=...)"
	@echo "make sg1066-place the speed grade at 1066 MHz into $(BUILD)/sg1066 (also sg1066-synth, -route_trial, -route, -path-groups)"
	@echo "make sg1066-signoff the grade's routed layout, equivalence, scan check and whole sign-off into $(BUILD)/sg1066"
	@echo "make signoff      every level to GDS with its reports and views, then the whole sign-off run and the project's own checks;"
	@echo "                  then ECO-1's and the speed grade's"
	@echo "make vectors      regenerate tests/cases from the reference model"

# reference model
test-model:
	python3 -m pytest -q tests/test_model.py

vectors:
	python3 model/gen_vectors.py

# unit tests of the datapath, control, clusterer and mixture units; all run,
# and the goal fails if one does
UNIT_TESTS := data ctrl clus mix
unit:
	status=0; for unit in $(UNIT_TESTS); do \
	  BUILD_DIR=$(BUILD)/unit-$$unit bash tests/unit/$$unit/run.sh || { echo "unit $$unit: FAILED"; status=1; }; \
	done; exit $$status

# bench, coverage and mutants under the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function -j $(THREADS)

# every tracked .rst parsed by docutils, failing on any warning; and the check
# seen to fail on a copy of a table that did not parse (exit 1 and a warning line)
.PHONY: docs-check docs-check-broken
docs-check:
	python3 tools/check_docs.py

docs-check-broken:
	@out=$$(python3 tools/check_docs.py --files tests/docs/broken_table.rst.txt); status=$$?; echo "$$out"; \
	if [ $$status -ne 1 ]; then echo "docs-check-broken: the check exited $$status on the broken table, not 1"; exit 1; fi; \
	grep -qE '^tests/docs/broken_table\.rst\.txt:[0-9]+: \((WARNING|ERROR|SEVERE)/[234]\) ' <<< "$$out" || \
	  { echo "docs-check-broken: the check failed without a warning line"; exit 1; }; \
	echo "docs-check-broken: the check failed on the broken table, as it must"

# the ECO's cut on small nets: upper stubs kept, low branches cut whole, a
# cut above the allowed layers seen to fail
.PHONY: eco-wires-test
eco-wires-test:
	python3 -m pytest -q tests/eco/test_eco_wires.py

# constraints and taps on the placed design
early-place: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff-early-place -j $(THREADS)

# CI: everything that a landing must pass
test: test-model unit function place layout-check spare-check spare-check-broken early-place eq-place xcheck scan-sim \
  eco1-model eco1-function docs-check docs-check-broken eco-wires-test sg1066-latency

# timing and electrical checks on the routed block
slack: route
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff-slack -j $(THREADS)

# the whole sign-off: routed block, placement reports, hand-off views, every
# check, and the project's own scripts; then ECO-1's and the speed grade's,
# each in its own folder. The own measurements run even when
# sign-off fails, since they read its parasitics; the goal fails if either does:
# its recipe exits 1 (sign-off's or the measurement's exit) and make then
# returns 2.
# The run's figures go to runs/signoff.csv (--record).
# scan-sim runs in a make of its own, which finds the routed netlist that
# this one builds.
signoff: route layout views xcheck
	$(MAKE) scan-sim
	$(MAKE) eq-route
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) measure || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) sg1066-signoff || status=1; exit $$status

# ECO-1 on the base just built (flow/eco.mk, eco/eco.mk): the metal-only
# layout, its views, equivalence to the patched RTL, the splice check seen to
# fail, the scan shift check on its netlist, then its whole sign-off run.
ECO1_SIGNOFF_CONFIG := signoff/etamine_bgs_eco1.toml
.PHONY: eco1-signoff
eco1-signoff:
	$(MAKE) eco1-layout eco1-views
	$(MAKE) eq-eco1
	$(MAKE) eco1-splice-broken
	$(MAKE) scan-sim SCAN_INPUT=build/eco1/layout/6_final.v SCAN_BUILD=$(CURDIR)/build/eco1/scan
	signoff run $(ECO1_SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS)

# speed grade 1066 MHz (flow/grades/sg1066.mk): the same targets, built
# from ECO-1's patched sources into build/sg1066/ (synth, layout), on the
# base's outline and with the pins of the base's floorplan, which is built
# first. make sg1066-synth, sg1066-floorplan ... sg1066-place,
# sg1066-route_trial, sg1066-route, sg1066-layout-check, sg1066-path-groups,
# sg1066-vt-area.
SG1066_LAYOUT_GOALS := $(addprefix sg1066-,floorplan pdn scan_swap global_place spares scan_stitch place route_trial \
  layout-check layout-reports route cts cts_repair global_route detailed_route route_eco fill final gds route-reports \
  route-signoff path-groups vt-area worst-paths measure measure-stage-slack)
.PHONY: sg1066-synth sg1066-design sg1066-signoff $(SG1066_LAYOUT_GOALS)
sg1066-synth: eco1-sources
	$(MAKE) GRADE=sg1066 synth
$(SG1066_LAYOUT_GOALS): sg1066-%: eco1-sources floorplan
	$(MAKE) GRADE=sg1066 $*

# The grade's design description for sign-off: ECO-1's sources with clk_core
# at the grade's period, read from its parameter file (flow/grades/sg1066.mk).
SG1066_DESIGN := build/sg1066/design.json
sg1066-design: $(SG1066_DESIGN)
$(SG1066_DESIGN): build/eco1/design.json constraints/grades/sg1066.sdc flow/grades/grade_design.py
	@mkdir -p $(@D)
	python3 flow/grades/grade_design.py build/eco1/design.json constraints/grades/sg1066.sdc > $@.tmp
	mv $@.tmp $@

# The grade's sign-off, the third configuration beside the base and ECO-1,
# each in its own folder: its routed layout and placement reports, the
# routed netlist proved equal to its synthesized one (build/sg1066/eq), the
# scan shift check on the routed netlist (build/sg1066/scan), the whole
# sign-off run into build/sg1066/signoff, then its own measurements, which
# read that run's parasitics (build/sg1066/measure). Views are the base's
# hand-off; the grade builds none.
SG1066_SIGNOFF_CONFIG := signoff/etamine_bgs_sg1066.toml
sg1066-signoff: sg1066-design
	$(MAKE) sg1066-route sg1066-layout-reports
	$(MAKE) GRADE=sg1066 eq-route
	$(MAKE) scan-sim SCAN_INPUT=build/sg1066/layout/6_final.v SCAN_BUILD=$(CURDIR)/build/sg1066/scan
	signoff run $(SG1066_SIGNOFF_CONFIG) --out build/sg1066/signoff --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) sg1066-measure || status=1; exit $$status

# committed hand-off views
# The six small views of make views, copied from the layout folder into
# views/, which is committed; sign-off's rebuilt check compares each copy with
# the one just built. Copies only, and make signoff does not call it: sign-off
# compares the copies, it never refreshes them. GDS, SPEF and the netlists
# stay built only.
COMMITTED_VIEWS := $(addprefix etamine_bgs,.lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)
views-refresh:
	cp $(addprefix $(or $(LAYOUT_DIR),$(BUILD)/layout)/views/,$(COMMITTED_VIEWS)) views/
# The README's size table: synthesis at N_COMP 2, 3 and 4, counted by
# tools/size_table.py (cells and area with the 11 macros, registers).
.PHONY: size-table
size-table:
	$(MAKE) synth N_COMP=2
	$(MAKE) synth N_COMP=3
	$(MAKE) synth N_COMP=4
	python3 tools/size_table.py --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  2=build/synth/1_2_yosys.v 3=build/synth/n_comp_3/1_2_yosys.v 4=build/synth/n_comp_4/1_2_yosys.v

# the same for ECO-1's views, into views/eco1/
.PHONY: eco1-views-refresh
eco1-views-refresh:
	cp $(addprefix $(BUILD)/eco1/layout/views/,$(COMMITTED_VIEWS)) views/eco1/
