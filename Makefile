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
	@echo "make sg1066-dropin the grade's LEF abstract against the base's (both built), report in $(BUILD)/sg1066/dropin.txt"
	@echo "make signoff      every level to GDS with its reports and views, then the six whole sign-off runs (base, ECO-1"
	@echo "                  and ECO-2 on the base, the speed grade, its die at 800 MHz, ECO-2 on the speed grade's die, that"
	@echo "                  die at 800 MHz) and the project's own checks, logs in build/signoff-logs"
	@echo "make sg1066_eco2-signoff ECO-2 as a metal-only ECO on the speed grade's die: layout, views, checks, whole run"
	@echo "make sg1066_800-signoff the speed grade's die at 800 MHz: tie by sha256, views, equivalence, scan check, whole run"
	@echo "make sg1066_800_eco2-signoff the same for the die of sg1066_eco2 at 800 MHz"
	@echo "make LEVEL-tie    an 800 MHz level's netlists, DEF and GDS against its recorded sha256 (flow/grades/LEVEL.sha256)"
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
	python3 tests/docs/check_docs.py

docs-check-broken:
	@out=$$(python3 tests/docs/check_docs.py --files tests/docs/broken_table.rst.txt); status=$$?; echo "$$out"; \
	if [ $$status -ne 1 ]; then echo "docs-check-broken: the check exited $$status on the broken table, not 1"; exit 1; fi; \
	grep -qE '^tests/docs/broken_table\.rst\.txt:[0-9]+: \((WARNING|ERROR|SEVERE)/[234]\) ' <<< "$$out" || \
	  { echo "docs-check-broken: the check failed without a warning line"; exit 1; }; \
	echo "docs-check-broken: the check failed on the broken table, as it must"

# every tracked .md's tables: header, delimiter and each row with the same
# number of cells (tests/docs/check_markdown_tables.py); and the check seen to
# fail on a copy of the unmended status table and a row with extra cells, the
# whole table beside them (pipes in code spans) not counted
.PHONY: md-check md-check-broken
md-check:
	python3 tests/docs/check_markdown_tables.py

md-check-broken:
	@out=$$(python3 tests/docs/check_markdown_tables.py --files tests/docs/broken_table.md.txt); status=$$?; echo "$$out"; \
	if [ $$status -ne 1 ]; then echo "md-check-broken: the check exited $$status on the broken tables, not 1"; exit 1; fi; \
	grep -q '^tests/docs/broken_table\.md\.txt:7: delimiter row has 7 cells' <<< "$$out" && \
	grep -q '^tests/docs/broken_table\.md\.txt:14: row has 6 cells' <<< "$$out" && \
	grep -q ' 3 tables, 2 faults$$' <<< "$$out" || \
	  { echo "md-check-broken: the check did not report the two broken tables alone"; exit 1; }; \
	echo "md-check-broken: the check failed on the broken tables, as it must"

# the ECO's cut on small nets: upper stubs kept, low branches cut whole, a
# cut above the allowed layers seen to fail
.PHONY: eco-wires-test
eco-wires-test:
	python3 -m pytest -q tests/eco/test_eco_wires.py

# the drop-in check (tests/dropin/lef_dropin.py) on altered copies of the committed
# base abstract: a pin moved, a pin's layer, a pin removed, the size, an OBS
# rectangle, an M9 strap each fail; the identical copy passes
.PHONY: dropin-test
dropin-test:
	python3 -m pytest -q tests/dropin/test_lef_dropin.py

# constraints and taps on the placed design
early-place: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff-early-place -j $(THREADS)

# Early sign-off of the other levels on what CI builds for them: the speed
# grade and its 800 MHz level on the grade's synthesized netlist (CI places
# the base alone); the ECOs, metal changes of routed databases that CI does
# not build, on the synthesized netlist of their base, which holds every port
# and register of that base under the level's constraints: ECO-1 on the
# base's, the speed grade's ECO-2 and its 800 MHz level on the grade's.
.PHONY: early-sg1066 early-sg1066_800 early-eco1 early-sg1066_eco2 early-sg1066_800_eco2
early-sg1066: sg1066-synth sg1066-design
	signoff run $(SG1066_SIGNOFF_CONFIG) --early $(BUILD)/sg1066/synth/1_2_yosys.v --out $(BUILD)/signoff-early-sg1066 -j $(THREADS)
early-sg1066_800: sg1066-synth eco1-only-sources
	signoff run $(sg1066_800_CONFIG) --early $(BUILD)/sg1066/synth/1_2_yosys.v --out $(BUILD)/signoff-early-sg1066_800 \
	  -j $(THREADS)
early-sg1066_eco2: sg1066-synth sg1066_eco2-design
	signoff run $(SG_ECO2_CONFIG) --early $(BUILD)/sg1066/synth/1_2_yosys.v --out $(BUILD)/signoff-early-sg1066_eco2 \
	  -j $(THREADS)
early-sg1066_800_eco2: sg1066-synth eco1-sources
	signoff run $(sg1066_800_eco2_CONFIG) --early $(BUILD)/sg1066/synth/1_2_yosys.v \
	  --out $(BUILD)/signoff-early-sg1066_800_eco2 -j $(THREADS)
early-eco1: synth eco1-sources
	signoff run $(ECO1_SIGNOFF_CONFIG) --early $(BUILD)/synth/1_2_yosys.v --out $(BUILD)/signoff-early-eco1 -j $(THREADS)

# CI: everything that a landing must pass, in four groups side by side
# (make -j4 -k -Otarget), each group's steps in order and each step in a make
# of its own without parallel jobs, timed. The groups share no build folder;
# the sources and the synthesized netlist that several read are made first.
# Step times alone on an idle machine: runs/ci-time.rst.
TEST_LAYOUT := place layout-check spare-check spare-check-broken early-place eq-place xcheck scan-sim
TEST_FUNCTION := function early-sg1066 early-sg1066_eco2
TEST_ECO1 := eco1-function early-eco1 early-sg1066_800_eco2
TEST_CHECKS := test-model unit eco1-model eco2-model docs-check docs-check-broken md-check md-check-broken tools-check-broken \
  eco-wires-test dropin-test sg1066-latency sg1066_800-latency sg1066_eco2-latency sg1066_800_eco2-latency early-sg1066_800
TEST_GROUPS := test-layout test-function test-eco1 test-checks
.PHONY: test test-prepare $(TEST_GROUPS)
test: test-prepare
	$(MAKE) -j4 -k -Otarget $(TEST_GROUPS)
test-prepare:
	$(MAKE) -j1 eco1-sources eco1-only-sources synth sg1066-synth
# a group: its steps in order, stopping at the first that fails
define test_group
	@for step in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) -j1 $$step || { echo "ci step $$step: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci step $$step: $$(( $$(date +%s) - start )) s"; \
	done
endef
test-layout:
	$(call test_group,$(TEST_LAYOUT))
test-function:
	$(call test_group,$(TEST_FUNCTION))
test-eco1:
	$(call test_group,$(TEST_ECO1))
test-checks:
	$(call test_group,$(TEST_CHECKS))

# timing and electrical checks on the routed block
slack: route
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff-slack -j $(THREADS)

# the whole sign-off: routed block, placement reports, hand-off views, every
# check, and the project's own scripts, for the six levels, each in its own
# folder: the base, ECO-1 and ECO-2 on the base, the speed grade, its die at
# 800 MHz, ECO-2 on the speed grade's die and that die at 800 MHz. Layout
# work comes first, one configuration at a time, so that no layout runs
# beside a whole sign-off run; then the six whole runs and the project's
# scripts that read them, as steps of a make -j2, so that at most two whole
# runs are ever at once (about 10 GB each; three at once were stopped by the
# kernel's out-of-memory killer): the base's beside the grade's, then ECO-1's
# after the base's and the grade's 800 MHz level after the grade's, then the
# grade's ECO after ECO-1's and its 800 MHz level after the grade's 800 MHz
# level; the measurements and the gate-level latency cases, which need no
# whole run's memory, take a lane after the whole run they read, the latency
# cases one level at a time.
# Each step writes build/signoff-logs/STEP.log and its exit status, and
# exits 0 itself, so that a failed step stops none after it; the goal prints
# every log and fails if any step did: its recipe exits 1 and make then
# returns 2. The own measurements run even when sign-off fails, since they
# read its parasitics.
# The runs' figures go to runs/signoff.csv (--record).
# scan-sim runs in a make of its own, which finds the routed netlist that
# this one builds.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_STEPS := base eco1 sg1066 sg1066-after sg1066_800 sg1066_800-measure sg1066_800-latency \
  sg1066_eco2 sg1066_eco2-after sg1066_800_eco2 sg1066_800_eco2-measure sg1066_800_eco2-latency
signoff: route layout views xcheck
	$(MAKE) scan-sim
	$(MAKE) eq-route
	$(MAKE) eco1-prepare
	$(MAKE) sg1066-prepare
	$(MAKE) sg1066_800-prepare
	$(MAKE) sg1066_eco2-prepare
	$(MAKE) sg1066_800_eco2-prepare
	rm -rf $(SIGNOFF_LOGS)
	$(MAKE) -j2 $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step ($(SIGNOFF_LOGS)/$$step.log)"; cat $(SIGNOFF_LOGS)/$$step.log; \
	  code=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo missing); \
	  echo "== $$step: exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# one step: its log, its exit status, its time
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff step $(1): started $$(date +%H:%M:%S)"
	@start=$$(date +%s); { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; code=$$?; echo $$code > $(SIGNOFF_LOGS)/$(1).status; \
	  echo "signoff step $(1): exit $$code after $$(( $$(date +%s) - start )) s"
endef
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-base:
	$(call signoff_step,base,$(MAKE) base-signoff-run)
signoff-step-eco1: signoff-step-base
	$(call signoff_step,eco1,$(MAKE) eco1-signoff-run)
signoff-step-sg1066:
	$(call signoff_step,sg1066,$(MAKE) sg1066-signoff-whole)
signoff-step-sg1066-after: signoff-step-sg1066 signoff-step-eco1
	$(call signoff_step,sg1066-after,$(MAKE) sg1066-signoff-after)
signoff-step-sg1066_800: signoff-step-sg1066
	$(call signoff_step,sg1066_800,$(MAKE) sg1066_800-signoff-whole)
signoff-step-sg1066_800-measure: signoff-step-sg1066_800
	$(call signoff_step,sg1066_800-measure,$(MAKE) sg1066_800-measure)
signoff-step-sg1066_800-latency: signoff-step-sg1066-after
	$(call signoff_step,sg1066_800-latency,$(MAKE) sg1066_800-latency-gates)
signoff-step-sg1066_eco2: signoff-step-eco1
	$(call signoff_step,sg1066_eco2,$(MAKE) sg1066_eco2-signoff-whole)
signoff-step-sg1066_eco2-after: signoff-step-sg1066_eco2 signoff-step-sg1066_800-latency
	$(call signoff_step,sg1066_eco2-after,$(MAKE) sg1066_eco2-signoff-after)
signoff-step-sg1066_800_eco2: signoff-step-sg1066_800
	$(call signoff_step,sg1066_800_eco2,$(MAKE) sg1066_800_eco2-signoff-whole)
signoff-step-sg1066_800_eco2-measure: signoff-step-sg1066_800_eco2
	$(call signoff_step,sg1066_800_eco2-measure,$(MAKE) sg1066_800_eco2-measure)
signoff-step-sg1066_800_eco2-latency: signoff-step-sg1066_eco2-after
	$(call signoff_step,sg1066_800_eco2-latency,$(MAKE) sg1066_800_eco2-latency-gates)

# the base's whole run, then its own measurements
.PHONY: base-signoff-run
base-signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) measure || status=1; exit $$status

# ECO-1 on the base just built (flow/eco.mk, eco/eco.mk): the metal-only
# layout, its views, equivalence to the patched RTL, the splice check seen to
# fail, the scan shift check on its netlist, then its whole sign-off run.
ECO1_SIGNOFF_CONFIG := signoff/etamine_bgs_eco1.toml
# eco1-prepare is the layout work, eco1-signoff-run the whole run.
.PHONY: eco1-signoff eco1-prepare eco1-signoff-run
eco1-signoff: eco1-prepare
	$(MAKE) eco1-signoff-run
eco1-prepare:
	$(MAKE) eco1-layout eco1-views
	$(MAKE) eq-eco1
	$(MAKE) eco1-splice-broken
	$(MAKE) scan-sim SCAN_INPUT=build/eco1/layout/6_final.v SCAN_BUILD=$(CURDIR)/build/eco1/scan
eco1-signoff-run:
	signoff run $(ECO1_SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS)

# speed grade 1066 MHz (flow/grades/sg1066.mk): the same targets, built
# from the sources patched by ECO-1 (route sg1066-r4) into build/sg1066/
# (synth, layout), on the base's outline and with the pins of the base's
# floorplan, which is built first. make sg1066-synth, sg1066-floorplan ... sg1066-place,
# sg1066-route_trial, sg1066-route, sg1066-layout-check, sg1066-path-groups,
# sg1066-vt-area.
SG1066_LAYOUT_GOALS := $(addprefix sg1066-,floorplan pdn scan_swap global_place spares scan_stitch place route_trial \
  layout-check layout-reports route cts cts_repair global_route detailed_route route_eco fill final gds route-reports \
  route-signoff path-groups vt-area worst-paths measure measure-stage-slack views)
.PHONY: sg1066-synth sg1066-design sg1066-signoff $(SG1066_LAYOUT_GOALS)
sg1066-synth: eco1-only-sources
	$(MAKE) GRADE=sg1066 synth
$(SG1066_LAYOUT_GOALS): sg1066-%: eco1-only-sources floorplan
	$(MAKE) GRADE=sg1066 $*

# The grade's design description for sign-off: ECO-1's sources with clk_core
# at the grade's period, read from its parameter file (flow/grades/sg1066.mk).
SG1066_DESIGN := build/sg1066/design.json
sg1066-design: $(SG1066_DESIGN)
$(SG1066_DESIGN): build/eco1-only/design.json constraints/grades/sg1066.sdc flow/grades/grade_design.py
	@mkdir -p $(@D)
	python3 flow/grades/grade_design.py build/eco1-only/design.json constraints/grades/sg1066.sdc > $@.tmp
	mv $@.tmp $@

# The grade's sign-off, the third configuration beside the base and ECO-1,
# each in its own folder. sg1066-prepare: its routed layout and placement
# reports, its hand-off views read back (build/sg1066/layout/views), the
# drop-in check of its LEF abstract against the base's, the routed netlist
# proved equal to its synthesized one (build/sg1066/eq), the scan shift check
# on the routed netlist (build/sg1066/scan). sg1066-signoff-run: the whole
# sign-off run into build/sg1066/signoff, its own measurements, which read
# that run's parasitics (build/sg1066/measure), and the memory-latency cases
# on its routed netlist (tests/latency/latency.mk).
SG1066_SIGNOFF_CONFIG := signoff/etamine_bgs_sg1066.toml
.PHONY: sg1066-prepare sg1066-signoff-run
sg1066-signoff: sg1066-prepare
	$(MAKE) sg1066-signoff-run
sg1066-prepare: sg1066-design
	$(MAKE) sg1066-route sg1066-layout-reports
	$(MAKE) sg1066-views
	$(MAKE) sg1066-dropin
	$(MAKE) GRADE=sg1066 eq-route
	$(MAKE) scan-sim SCAN_INPUT=build/sg1066/layout/6_final.v SCAN_BUILD=$(CURDIR)/build/sg1066/scan
sg1066-signoff-run: sg1066-design
	$(MAKE) sg1066-signoff-whole; status=$$?; \
	$(MAKE) sg1066-signoff-after || status=1; exit $$status
# the whole run alone, and what reads it
.PHONY: sg1066-signoff-whole sg1066-signoff-after
sg1066-signoff-whole: sg1066-design
	signoff run $(SG1066_SIGNOFF_CONFIG) --out build/sg1066/signoff --record -j $(SIGNOFF_THREADS)
sg1066-signoff-after:
	$(MAKE) sg1066-measure; status=$$?; \
	$(MAKE) sg1066-latency-gates || status=1; exit $$status

# The grade in the base's slot: its LEF abstract against the base's, both
# built (tests/dropin/lef_dropin.py: macro, pins, OBS, M9 straps); the report in
# build/sg1066/dropin.txt, the goal failing with the check. Builds neither
# abstract: a missing one fails the check.
SG1066_DROPIN := build/sg1066/dropin.txt
.PHONY: sg1066-dropin
sg1066-dropin:
	@mkdir -p $(dir $(SG1066_DROPIN))
	python3 tests/dropin/lef_dropin.py $(BUILD)/layout/views/etamine_bgs.lef $(BUILD)/sg1066/layout/views/etamine_bgs.lef \
	  > $(SG1066_DROPIN); status=$$?; cat $(SG1066_DROPIN); exit $$status

# The speed grade's die with ECO-2 (flow/grades/sg1066_eco2.mk): ECO-2 as a
# metal-only ECO on the grade's routed database, route sg1066-r4, into
# build/sg1066_eco2 (flow/eco.mk: make sg1066_eco2-layout, -apply, -route,
# -masks, -views, -splice-broken, -masks-broken, -synth-netlist). The grade's
# netlist and databases are only read (make -o, and GRADE_FROZEN in the
# grade file).
SG_ECO2_CONFIG := signoff/etamine_bgs_sg1066_eco2.toml
SG_ECO2_DIR := build/sg1066_eco2
SG_ECO2_KEEP := -o build/sg1066/synth/1_2_yosys.v \
  $(addprefix -o $(CURDIR)/build/sg1066/layout/,6_final.odb 6_final.def 6_final.gds 3_spares.odb)
.PHONY: sg1066_eco2-design sg1066_eco2-prepare sg1066_eco2-dropin sg1066_eco2-signoff sg1066_eco2-signoff-run \
  sg1066_eco2-signoff-whole sg1066_eco2-signoff-after sg1066_eco2-measure sg1066_eco2-views-refresh

# The level's design description: the sources of ECO-1 and ECO-2 with
# clk_core at the grade's period (flow/grades/grade_design.py).
SG_ECO2_DESIGN := $(SG_ECO2_DIR)/design.json
sg1066_eco2-design: $(SG_ECO2_DESIGN)
$(SG_ECO2_DESIGN): build/eco1/design.json constraints/grades/sg1066.sdc flow/grades/grade_design.py
	@mkdir -p $(@D)
	python3 flow/grades/grade_design.py build/eco1/design.json constraints/grades/sg1066.sdc > $@.tmp
	mv $@.tmp $@

# The ECO's LEF abstract against the base's, as the grade's (make sg1066-dropin)
sg1066_eco2-dropin:
	@mkdir -p $(SG_ECO2_DIR)
	python3 tests/dropin/lef_dropin.py $(BUILD)/layout/views/etamine_bgs.lef $(SG_ECO2_DIR)/layout/views/etamine_bgs.lef \
	  > $(SG_ECO2_DIR)/dropin.txt; status=$$?; cat $(SG_ECO2_DIR)/dropin.txt; exit $$status

# Layout work: the ECO with its mask and spare checks, its views read back,
# the splice check seen to fail, the drop-in check, the patched RTL proved
# equal to the grade's netlist with the delta and that to the ECO's routed
# netlist (build/sg1066_eco2/eq), the scan shift check on the routed netlist.
sg1066_eco2-prepare: sg1066_eco2-design eco1-sources
	$(MAKE) sg1066_eco2-layout
	$(MAKE) sg1066_eco2-views
	$(MAKE) sg1066_eco2-splice-broken
	$(MAKE) sg1066_eco2-dropin
	$(MAKE) --no-print-directory GRADE=sg1066_eco2 $(SG_ECO2_KEEP) eq-eco
	$(MAKE) scan-sim SCAN_INPUT=$(SG_ECO2_DIR)/layout/6_final.v SCAN_BUILD=$(CURDIR)/$(SG_ECO2_DIR)/scan

# The whole run; then the project's measurements on the grade's stage
# databases and the ECO's final one, against this run's parasitics and IR
# (build/sg1066_eco2/measure), and the memory-latency cases on the ECO's
# routed netlist (tests/latency/latency.mk).
sg1066_eco2-signoff: sg1066_eco2-prepare
	$(MAKE) sg1066_eco2-signoff-run
sg1066_eco2-signoff-run: sg1066_eco2-design
	$(MAKE) sg1066_eco2-signoff-whole; status=$$?; \
	$(MAKE) sg1066_eco2-signoff-after || status=1; exit $$status
sg1066_eco2-signoff-whole: sg1066_eco2-design eco1-sources
	signoff run $(SG_ECO2_CONFIG) --out $(SG_ECO2_DIR)/signoff --record -j $(SIGNOFF_THREADS)
sg1066_eco2-signoff-after:
	$(MAKE) sg1066_eco2-measure; status=$$?; \
	$(MAKE) sg1066_eco2-latency-gates || status=1; exit $$status
sg1066_eco2-measure:
	@mkdir -p $(SG_ECO2_DIR)/measure
	$(MAKE) --no-print-directory GRADE=sg1066_eco2 ROUTE_INNER=1 LAYOUT_INNER=1 MEASURE_INNER=1 $(SG_ECO2_KEEP) -k \
	  -f flow/measure/measure.mk measure vt-area

# committed copies of the level's views
sg1066_eco2-views-refresh:
	@mkdir -p views/sg1066_eco2
	cp $(addprefix $(SG_ECO2_DIR)/layout/views/,$(COMMITTED_VIEWS)) views/sg1066_eco2/

# The 800 MHz levels: a die of the speed grade signed off with clk_core at
# 1.25 ns (flow/grades/sg1066_800.mk, sg1066_800_eco2.mk). Each reads the
# die's netlists and databases as they stand and builds none of them: each
# goal below starts from the tie check, which fails when any of them differs
# by sha256 from the recorded die (flow/grades/LEVEL.sha256), and the die's
# final database, GDS and netlist are never remade under it (make -o). A
# later change that moves the die's files leaves the level failing; it is
# then built from the commit that recorded the tie.
#   sg1066_800       release 2.0's die, route sg1066-r4 (build/sg1066)
#   sg1066_800_eco2  ECO-2 on route sg1066-r4 (build/sg1066_eco2), the die
#                    of level etamine_bgs_sg1066_eco2
# Per level: its folder, sign-off configuration, the files tied, the files
# held (-o), the folder of the final database that its views read, the
# equivalence goal and the routed netlist of its scan check.
sg1066_800_DIR := build/sg1066_800
sg1066_800_CONFIG := signoff/etamine_bgs_sg1066_800.toml
sg1066_800_TIED := build/sg1066/synth/1_2_yosys.v $(addprefix build/sg1066/layout/6_final.,def v gds)
sg1066_800_KEEP := -o build/sg1066/synth/1_2_yosys.v $(addprefix -o $(CURDIR)/build/sg1066/layout/,6_final.odb 6_final.gds)
sg1066_800_FINAL := $(CURDIR)/build/sg1066/layout
sg1066_800_EQ := eq-route
sg1066_800_SCAN := build/sg1066/layout/6_final.v

sg1066_800_eco2_DIR := build/sg1066_800_eco2
sg1066_800_eco2_CONFIG := signoff/etamine_bgs_sg1066_800_eco2.toml
sg1066_800_eco2_TIED := build/sg1066/synth/1_2_yosys.v $(addprefix build/sg1066_eco2/layout/,eco_synth.v 6_final.def 6_final.v \
  6_final.gds)
sg1066_800_eco2_KEEP := $(SG_ECO2_KEEP) $(addprefix -o $(CURDIR)/build/sg1066_eco2/layout/,6_final.odb 6_final.gds)
sg1066_800_eco2_FINAL := $(CURDIR)/build/sg1066_eco2/layout
sg1066_800_eco2_EQ := eq-eco
sg1066_800_eco2_SCAN := build/sg1066_eco2/layout/6_final.v

# Legacy names of the 800 MHz level's folder and configuration
SG800_SIGNOFF_CONFIG := $(sg1066_800_CONFIG)
SG800_DIR := $(sg1066_800_DIR)

define level_800
.PHONY: $(1)-tie $(1)-tie-broken $(1)-tie-record $(1)-views $(1)-views-refresh $(1)-prepare $(1)-signoff \
  $(1)-signoff-run $(1)-signoff-whole $(1)-measure
$(1)_TIE := flow/grades/$(1).sha256
$(1)_INNER = --no-print-directory GRADE=$(1) ROUTE_INNER=1 LAYOUT_INNER=1

# The tie: every file that the level reads, against the recorded sha256.
$(1)-tie:
	sha256sum --strict --check $$($(1)_TIE)

# The tie's figures, written from a build of the die (sha256sum format, no
# comment lines, so that --strict reads every line); committed once.
$(1)-tie-record:
	sha256sum $$($(1)_TIED) > $$($(1)_TIE)

# The tie seen to fail: the same list checked in a scratch folder, where each
# file is a link to the real one but the DEF is a copy with one cell moved by
# one database unit; the check must fail on the DEF's line alone.
$(1)-tie-broken:
	rm -rf $$($(1)_DIR)/tie-broken
	while read -r sum path; do \
	  mkdir -p $$($(1)_DIR)/tie-broken/$$$$(dirname $$$$path); ln -s $(CURDIR)/$$$$path $$($(1)_DIR)/tie-broken/$$$$path; \
	done < $$($(1)_TIE)
	def=$$($(1)_DIR)/tie-broken/$$(filter %/6_final.def,$$($(1)_TIED)); rm $$$$def; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  sys.stdout.write(re.sub(r" PLACED \( (\d+) ", lambda m: " PLACED ( %d " % (int(m.group(1)) + 1), text, count=1))' \
	  $$(filter %/6_final.def,$$($(1)_TIED)) > $$$$def; \
	! cmp -s $$$$def $$(filter %/6_final.def,$$($(1)_TIED)) || { echo "$(1)-tie-broken: the copy is not altered"; exit 1; }
	out=$$$$(cd $$($(1)_DIR)/tie-broken && sha256sum --strict --check $(CURDIR)/$$($(1)_TIE) 2>&1); status=$$$$?; \
	echo "$$$$out"; \
	[ $$$$status -ne 0 ] || { echo "$(1)-tie-broken: the tie passed an altered DEF"; exit 1; }; \
	[ "$$$$(grep -c ': FAILED$$$$' <<< "$$$$out")" = 1 ] && grep -q '6_final.def: FAILED$$$$' <<< "$$$$out" || \
	  { echo "$(1)-tie-broken: the tie did not fail on the DEF alone"; exit 1; }; \
	echo "$(1)-tie-broken: the tie failed on the altered DEF, as it must"

# Views at 1.25 ns from the die's routed database, into the level's views
# folder. The inner make holds the die's final database old (-o), so it would
# keep views of an earlier die: the folder goes when the tie differs from
# the one it was written under.
$(1)-views: $(1)-tie
	cmp -s $$($(1)_TIE) $$($(1)_DIR)/views/tie.sha256 || rm -rf $$($(1)_DIR)/views
	$$(MAKE) $$($(1)_INNER) $$($(1)_KEEP) LAYOUT_DIR=$$($(1)_FINAL) -f flow/route.mk views
	cp $$($(1)_TIE) $$($(1)_DIR)/views/tie.sha256

# committed copies of the level's views (the LEF stays the die's)
$(1)-views-refresh:
	@mkdir -p views/$(1)
	cp $$(addprefix $$($(1)_DIR)/views/,$$(SG800_COMMITTED_VIEWS)) views/$(1)/

# Layout work of the level: none, only its views, equivalence of the same
# netlists into its eq folder and the scan shift check of the same routed
# netlist into its scan folder, each after the tie.
$(1)-prepare: $(1)-tie eco1-sources eco1-only-sources
	$$(MAKE) $(1)-tie-broken
	$$(MAKE) $(1)-views
	$$(MAKE) --no-print-directory GRADE=$(1) $$($(1)_KEEP) $$($(1)_EQ)
	$$(MAKE) scan-sim SCAN_INPUT=$$($(1)_SCAN) SCAN_BUILD=$(CURDIR)/$$($(1)_DIR)/scan

# The project's measurements at 1.25 ns on the die's databases, against this
# level's sign-off run (its parasitics and IR), into its measure folder.
$(1)-measure: $(1)-tie
	@mkdir -p $$($(1)_DIR)/measure
	$$(MAKE) $$($(1)_INNER) $$($(1)_KEEP) MEASURE_INNER=1 -k -f flow/measure/measure.mk measure vt-area; status=$$$$?; \
	python3 -c 'import json, sys; print("starting utilization %.2f%% (floorplan record %s)" % \
	  (json.load(open(sys.argv[1]))["utilization_pct"], sys.argv[1]))' build/sg1066/layout/2_floorplan.json \
	  | tee $$($(1)_DIR)/measure/utilization.txt || status=1; exit $$$$status

# The whole run, its measurements and the memory-latency cases at 800 MHz on
# the routed netlist (tests/latency/latency.mk); the tie again at the end, so
# that nothing moved the files while they were read.
$(1)-signoff: $(1)-prepare
	$$(MAKE) $(1)-signoff-run
$(1)-signoff-run: $(1)-tie eco1-sources eco1-only-sources
	$$(MAKE) $(1)-signoff-whole; status=$$$$?; \
	$$(MAKE) $(1)-measure || status=1; \
	$$(MAKE) $(1)-latency-gates || status=1; exit $$$$status
$(1)-signoff-whole: $(1)-tie eco1-sources eco1-only-sources
	signoff run $$($(1)_CONFIG) --out $$($(1)_DIR)/signoff --record -j $$(SIGNOFF_THREADS); status=$$$$?; \
	$$(MAKE) $(1)-tie || status=1; exit $$$$status
endef

# committed views of an 800 MHz level (the LEF stays the die's)
SG800_COMMITTED_VIEWS := $(addprefix etamine_bgs,_slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)
$(eval $(call level_800,sg1066_800))
$(eval $(call level_800,sg1066_800_eco2))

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
# flow/reports/size_table.py (cells and area with the 11 macros, registers).
.PHONY: size-table
size-table:
	$(MAKE) synth N_COMP=2
	$(MAKE) synth N_COMP=3
	$(MAKE) synth N_COMP=4
	python3 flow/reports/size_table.py --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  2=build/synth/1_2_yosys.v 3=build/synth/n_comp_3/1_2_yosys.v 4=build/synth/n_comp_4/1_2_yosys.v

# The speed grade's starting-utilization table: its synthesized netlist
# against the base's, by unit and by class (flow/reports/area_table.py);
# runs/sg1066-utilization.rst.
.PHONY: sg1066-area-table
sg1066-area-table:
	$(MAKE) synth
	$(MAKE) sg1066-synth
	python3 flow/reports/area_table.py --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  base=build/synth/1_2_yosys.v sg1066=build/sg1066/synth/1_2_yosys.v

# the same for the speed grade's views, into views/sg1066/
.PHONY: sg1066-views-refresh
sg1066-views-refresh:
	cp $(addprefix $(BUILD)/sg1066/layout/views/,$(COMMITTED_VIEWS)) views/sg1066/

# the same for ECO-1's views, into views/eco1/
.PHONY: eco1-views-refresh
eco1-views-refresh:
	cp $(addprefix $(BUILD)/eco1/layout/views/,$(COMMITTED_VIEWS)) views/eco1/
