# Speed grade sg1066: the locked bench with the DRAM latencies that a
# 1066.7 MHz clk_core sees, on the grade's sources and on its routed netlist.
# The bench takes tests/cases/NAME from its working directory; each latency
# set is a folder of such cases (tests/latency/cases.py) in which the bench
# runs unchanged under its own run names. The base's cases, runs and
# sign-off configurations are not touched.
# Included by the top Makefile, or run alone:
#   make -f tests/latency/latency.mk sg1066-latency
#
#   make sg1066-latency        RTL (ECO-1's sources): sets x4_3 and limit pass
#                              with no stall, beyond_r and beyond_b must stall
#   make sg1066-latency-gates  routed netlist: the workload run of x4_3 and limit
#                              from a random start (SG1066_LATENCY_NETLIST=...)
#
# Level etamine_bgs_sg1066_800: release 2.0's die at 800 MHz. A DRAM fixed in
# ns takes the base's cycles there, so the level runs the bench's own
# latencies (set base) and the limits, at the constraints' default period.
#   make sg1066_800-latency        RTL (ECO-1's sources): sets base and limit
#                                  pass with no stall, beyond_r and beyond_b
#                                  must stall
#   make sg1066_800-latency-gates  routed netlist: the workload run of base and
#                                  limit from a random start
#                                  (SG1066_800_LATENCY_NETLIST=...)

ifndef ECO1_DIR
include eco/eco.mk
endif

LAT_DIR := build/sg1066-latency
LAT_SCRIPTS := tests/latency
LAT_SETS := $(LAT_DIR)/sets
LAT_THREADS ?= 4
# the grade's period, from its parameter file (ps there, ns for +period_ns)
LAT_PERIOD_NS := $(shell awk '/clk_core_period/ {print $$3 / 1000}' constraints/grades/sg1066.sdc)
FLOW_HOME ?= /opt/orfs/flow
LAT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SG1066_LATENCY_NETLIST ?= $(firstword $(wildcard build/sg1066/layout/6_final.v build/sg1066/layout-r2/6_final.v))

# Verilator as sign-off's bench has it (warnings stop nothing), plus the bench's define
LAT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module etamine_tb -j $(LAT_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style +define+ETAMINE_BENCH -Irtl -I$(ECO1_SRC)/rtl
LAT_RUN = python3 $(LAT_SCRIPTS)/run.py --period $(LAT_PERIOD_NS)

.PHONY: sg1066-latency sg1066-latency-gates

# Stage 1, cases: the committed vectors linked, knobs.hex rewritten per set
$(LAT_SETS)/.written: $(LAT_SCRIPTS)/cases.py $(wildcard tests/cases/*/knobs.hex)
	rm -rf $(LAT_SETS)
	python3 $(LAT_SCRIPTS)/cases.py --out $(LAT_SETS)
	touch $@

# Stage 2, RTL bench: ECO-1's sources (the grade's), macro models, the bench
$(LAT_DIR)/rtl/obj/Vetamine_tb: $(ECO1_DIR)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(LAT_DIR)/rtl/obj
	mkdir -p $(LAT_DIR)/rtl
	$(LAT_VERILATOR) --Mdir $(LAT_DIR)/rtl/obj $$(python3 $(LAT_SCRIPTS)/files.py $<) > $(LAT_DIR)/rtl-build.log 2>&1 \
	  || { tail -20 $(LAT_DIR)/rtl-build.log; exit 1; }

# Stage 3, RTL runs: every run of both sets passes with no stall; then the
# check seen to fail, a latency past each limit, which must stall
sg1066-latency: $(LAT_SETS)/.written $(LAT_DIR)/rtl/obj/Vetamine_tb
	$(LAT_RUN) --bench $(LAT_DIR)/rtl/obj/Vetamine_tb --set $(LAT_SETS)/x4_3 --logs $(LAT_DIR)/rtl/logs/x4_3
	$(LAT_RUN) --bench $(LAT_DIR)/rtl/obj/Vetamine_tb --set $(LAT_SETS)/limit --logs $(LAT_DIR)/rtl/logs/limit
	$(LAT_RUN) --bench $(LAT_DIR)/rtl/obj/Vetamine_tb --set $(LAT_SETS)/beyond_r --logs $(LAT_DIR)/rtl/logs/beyond_r \
	  --expect stall
	$(LAT_RUN) --bench $(LAT_DIR)/rtl/obj/Vetamine_tb --set $(LAT_SETS)/beyond_b --logs $(LAT_DIR)/rtl/logs/beyond_b \
	  --expect stall

# Stage 4, netlist copy: the kit's models carry the RVT names alone, and the
# L and SL flavours share their function
$(LAT_DIR)/gates/netlist.v: $(SG1066_LATENCY_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@.tmp
	mv $@.tmp $@

# Stage 5, gate-level bench: the kit's cell models without delays, the netlist,
# the macro models and the bench; unknown starts made random at run time.
# Compiled at -O0: at Verilator's default -Os the two largest units of the
# netlist had not compiled after 12 minutes.
$(LAT_DIR)/gates/obj/Vetamine_tb: $(LAT_DIR)/gates/netlist.v $(ECO1_DIR)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(LAT_DIR)/gates/obj
	mkdir -p $(LAT_DIR)/gates
	$(LAT_VERILATOR) -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --x-initial unique --x-assign unique --Mdir $(LAT_DIR)/gates/obj \
	  $$(python3 $(LAT_SCRIPTS)/files.py $(ECO1_DIR)/design.json --netlist $< --cells $(LAT_CELLS)) \
	  > $(LAT_DIR)/gates-build.log 2>&1 || { tail -20 $(LAT_DIR)/gates-build.log; exit 1; }

# Stage 6, gate-level runs: the short case, the workload run, from random seed 1.
# A run gets 30 minutes: at -O0 the x4_3 workload took 545 s beside a whole
# sign-off run, and the limit run (more cycles) passed run.py's default 600 s
# (runs/sg1066-latency.rst); a time-out still fails the run.
LAT_GATES_TIMEOUT ?= 1800
sg1066-latency-gates: $(LAT_SETS)/.written $(LAT_DIR)/gates/obj/Vetamine_tb
	for set in x4_3 limit; do \
	  $(LAT_RUN) --bench $(LAT_DIR)/gates/obj/Vetamine_tb --set $(LAT_SETS)/$$set --logs $(LAT_DIR)/gates/logs/$$set \
	    --runs workload --timeout $(LAT_GATES_TIMEOUT) --plusargs +verilator+rand+reset+2 +verilator+seed+1 || exit 1; \
	done

# Level etamine_bgs_sg1066_800: the grade's die and routed netlist unchanged,
# clk_core at the constraints' default period; its own build folder, so the
# grade's results stay as they are.
LAT800_DIR := build/sg1066_800-latency
LAT800_SETS := $(LAT800_DIR)/sets
# the default period, from the line that func.sdc falls back to (ps there)
LAT800_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "::clk_core_period" {print $$3 / 1000}' constraints/func.sdc)
SG1066_800_LATENCY_NETLIST ?= build/sg1066/layout/6_final.v
LAT800_RUN = python3 $(LAT_SCRIPTS)/run.py --period $(LAT800_PERIOD_NS)

.PHONY: sg1066_800-latency sg1066_800-latency-gates sg1066_800-latency-period

# Stage 7, period: a missing default would run the bench at no period at all
sg1066_800-latency-period:
	@test -n "$(LAT800_PERIOD_NS)" || { echo "no clk_core_period default in constraints/func.sdc"; exit 1; }
	@echo "clk_core period $(LAT800_PERIOD_NS) ns (constraints/func.sdc default)"

# Stage 8, cases: the level's sets only
$(LAT800_SETS)/.written: $(LAT_SCRIPTS)/cases.py $(wildcard tests/cases/*/knobs.hex)
	rm -rf $(LAT800_SETS)
	python3 $(LAT_SCRIPTS)/cases.py --out $(LAT800_SETS) base limit beyond_r beyond_b
	touch $@

# Stage 9, RTL bench: ECO-1's sources, as for the grade
$(LAT800_DIR)/rtl/obj/Vetamine_tb: $(ECO1_DIR)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(LAT800_DIR)/rtl/obj
	mkdir -p $(LAT800_DIR)/rtl
	$(LAT_VERILATOR) --Mdir $(LAT800_DIR)/rtl/obj $$(python3 $(LAT_SCRIPTS)/files.py $<) > $(LAT800_DIR)/rtl-build.log 2>&1 \
	  || { tail -20 $(LAT800_DIR)/rtl-build.log; exit 1; }

# Stage 10, RTL runs: both sets pass with no stall; then the check seen to
# fail, a latency past each limit, which must stall at this period too
sg1066_800-latency: sg1066_800-latency-period $(LAT800_SETS)/.written $(LAT800_DIR)/rtl/obj/Vetamine_tb
	$(LAT800_RUN) --bench $(LAT800_DIR)/rtl/obj/Vetamine_tb --set $(LAT800_SETS)/base --logs $(LAT800_DIR)/rtl/logs/base
	$(LAT800_RUN) --bench $(LAT800_DIR)/rtl/obj/Vetamine_tb --set $(LAT800_SETS)/limit --logs $(LAT800_DIR)/rtl/logs/limit
	$(LAT800_RUN) --bench $(LAT800_DIR)/rtl/obj/Vetamine_tb --set $(LAT800_SETS)/beyond_r \
	  --logs $(LAT800_DIR)/rtl/logs/beyond_r --expect stall
	$(LAT800_RUN) --bench $(LAT800_DIR)/rtl/obj/Vetamine_tb --set $(LAT800_SETS)/beyond_b \
	  --logs $(LAT800_DIR)/rtl/logs/beyond_b --expect stall

# Stage 11, netlist copy: RVT names, as stage 4
$(LAT800_DIR)/gates/netlist.v: $(SG1066_800_LATENCY_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@.tmp
	mv $@.tmp $@

# Stage 12, gate-level bench: as stage 5, at -O0
$(LAT800_DIR)/gates/obj/Vetamine_tb: $(LAT800_DIR)/gates/netlist.v $(ECO1_DIR)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(LAT800_DIR)/gates/obj
	mkdir -p $(LAT800_DIR)/gates
	$(LAT_VERILATOR) -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --x-initial unique --x-assign unique --Mdir $(LAT800_DIR)/gates/obj \
	  $$(python3 $(LAT_SCRIPTS)/files.py $(ECO1_DIR)/design.json --netlist $< --cells $(LAT_CELLS)) \
	  > $(LAT800_DIR)/gates-build.log 2>&1 || { tail -20 $(LAT800_DIR)/gates-build.log; exit 1; }

# Stage 13, gate-level runs: the workload run of both sets from random seed 1,
# the grade's 30 minutes a run; a time-out still fails the run
sg1066_800-latency-gates: sg1066_800-latency-period $(LAT800_SETS)/.written $(LAT800_DIR)/gates/obj/Vetamine_tb
	for set in base limit; do \
	  $(LAT800_RUN) --bench $(LAT800_DIR)/gates/obj/Vetamine_tb --set $(LAT800_SETS)/$$set \
	    --logs $(LAT800_DIR)/gates/logs/$$set --runs workload --timeout $(LAT_GATES_TIMEOUT) \
	    --plusargs +verilator+rand+reset+2 +verilator+seed+1 || exit 1; \
	done
