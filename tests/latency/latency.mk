# DRAM latency cases of the speed grade's dies: the locked bench with the
# DRAM latencies that each level's clk_core sees, on the level's sources and
# on its routed netlist. The bench takes tests/cases/NAME from its working
# directory; each latency set is a folder of such cases
# (tests/latency/cases.py) in which the bench runs unchanged under its own
# run names. The base's cases, runs and sign-off configurations are not
# touched.
# Included by the top Makefile, or run alone:
#   make -f tests/latency/latency.mk sg1066-latency
#
# Levels, each with its own build folder build/LEVEL-latency:
#   sg1066           route sg1066-r4 at 1066.7 MHz, ECO-1's sources: sets
#                    x4_3 (latencies fixed in ns, times 4/3) and limit
#   sg1066_800       the same die at 800 MHz: sets base (the bench's own
#                    latencies, which a DRAM fixed in ns gives there) and limit
#   sg1066_eco2      ECO-2 on route sg1066-r4 at 1066.7 MHz, the sources of
#                    ECO-1 and ECO-2: x4_3 and limit
#   sg1066_800_eco2  the same die at 800 MHz: base and limit
# Goals of a level:
#   make LEVEL-latency        RTL: both sets pass with no stall; beyond_r and
#                             beyond_b, one latency past a limit, must stall
#   make LEVEL-latency-gates  routed netlist: the workload run of both sets
#                             from a random start

ifndef ECO1_DIR
include eco/eco.mk
endif

LAT_SCRIPTS := tests/latency
LAT_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the grade's period, from its parameter file (ps there, ns for +period_ns)
LAT_GRADE_PERIOD_NS := $(shell awk '/clk_core_period/ {print $$3 / 1000}' constraints/grades/sg1066.sdc)
# the default period, from the line that func.sdc falls back to (ps there)
LAT_DEFAULT_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "::clk_core_period" {print $$3 / 1000}' constraints/func.sdc)

# Verilator as sign-off's bench has it (warnings stop nothing), plus the bench's define
LAT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module etamine_tb -j $(LAT_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style +define+ETAMINE_BENCH -Irtl

# A run gets 30 minutes at gate level: at -O0 the x4_3 workload took 545 s
# beside a whole sign-off run, and the limit run (more cycles) passed
# run.py's default 600 s (runs/sg1066-latency.rst); a time-out still fails
# the run.
LAT_GATES_TIMEOUT ?= 1800

# A level's goals: $(1) level, $(2) build folder, $(3) sources folder
# (design.json and src/), $(4) clk_core period in ns, $(5) the two sets that
# must pass, $(6) routed netlist.
define latency_level
.PHONY: $(1)-latency $(1)-latency-gates $(1)-latency-period

# Stage 1, period: a missing one would run the bench at no period at all
$(1)-latency-period:
	@test -n "$(4)" || { echo "$(1): no clk_core period"; exit 1; }
	@echo "$(1): clk_core period $(4) ns"

# Stage 2, cases: the committed vectors linked, knobs.hex rewritten per set
$(2)/sets/.written: $(LAT_SCRIPTS)/cases.py $(wildcard tests/cases/*/knobs.hex)
	rm -rf $(2)/sets
	python3 $(LAT_SCRIPTS)/cases.py --out $(2)/sets $(5) beyond_r beyond_b
	touch $$@

# Stage 3, RTL bench: the level's sources, macro models, the bench
$(2)/rtl/obj/Vetamine_tb: $(3)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(2)/rtl/obj
	mkdir -p $(2)/rtl
	$(LAT_VERILATOR) -I$(3)/src/rtl --Mdir $(2)/rtl/obj $$$$(python3 $(LAT_SCRIPTS)/files.py $$<) \
	  > $(2)/rtl-build.log 2>&1 || { tail -20 $(2)/rtl-build.log; exit 1; }

# Stage 4, RTL runs: every run of both sets passes with no stall; then the
# check seen to fail, a latency past each limit, which must stall
$(1)-latency: $(1)-latency-period $(2)/sets/.written $(2)/rtl/obj/Vetamine_tb
	for set in $(5); do \
	  python3 $(LAT_SCRIPTS)/run.py --period $(4) --bench $(2)/rtl/obj/Vetamine_tb --set $(2)/sets/$$$$set \
	    --logs $(2)/rtl/logs/$$$$set || exit 1; \
	done
	for set in beyond_r beyond_b; do \
	  python3 $(LAT_SCRIPTS)/run.py --period $(4) --bench $(2)/rtl/obj/Vetamine_tb --set $(2)/sets/$$$$set \
	    --logs $(2)/rtl/logs/$$$$set --expect stall || exit 1; \
	done

# Stage 5, netlist copy: the kit's models carry the RVT names alone, and the
# L and SL flavours share their function
$(2)/gates/netlist.v: $(6)
	@mkdir -p $$(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$< > $$@.tmp
	mv $$@.tmp $$@

# Stage 6, gate-level bench: the kit's cell models without delays, the
# netlist, the macro models and the bench; unknown starts made random at run
# time. Compiled at -O0: at Verilator's default -Os the two largest units of
# the netlist had not compiled after 12 minutes.
$(2)/gates/obj/Vetamine_tb: $(2)/gates/netlist.v $(3)/design.json $(LAT_SCRIPTS)/files.py
	rm -rf $(2)/gates/obj
	mkdir -p $(2)/gates
	$(LAT_VERILATOR) -I$(3)/src/rtl -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --x-initial unique --x-assign unique --Mdir $(2)/gates/obj \
	  $$$$(python3 $(LAT_SCRIPTS)/files.py $(3)/design.json --netlist $$< --cells $(LAT_CELLS)) \
	  > $(2)/gates-build.log 2>&1 || { tail -20 $(2)/gates-build.log; exit 1; }

# Stage 7, gate-level runs: the workload run of both sets, from random seed 1
$(1)-latency-gates: $(1)-latency-period $(2)/sets/.written $(2)/gates/obj/Vetamine_tb
	for set in $(5); do \
	  python3 $(LAT_SCRIPTS)/run.py --period $(4) --bench $(2)/gates/obj/Vetamine_tb --set $(2)/sets/$$$$set \
	    --logs $(2)/gates/logs/$$$$set --runs workload --timeout $(LAT_GATES_TIMEOUT) \
	    --plusargs +verilator+rand+reset+2 +verilator+seed+1 || exit 1; \
	done
endef

$(eval $(call latency_level,sg1066,build/sg1066-latency,$(ECO1_ONLY_DIR),$(LAT_GRADE_PERIOD_NS),x4_3 limit,\
  build/sg1066/layout/6_final.v))
$(eval $(call latency_level,sg1066_800,build/sg1066_800-latency,$(ECO1_ONLY_DIR),$(LAT_DEFAULT_PERIOD_NS),base limit,\
  build/sg1066/layout/6_final.v))
$(eval $(call latency_level,sg1066_eco2,build/sg1066_eco2-latency,$(ECO1_DIR),$(LAT_GRADE_PERIOD_NS),x4_3 limit,\
  build/sg1066_eco2/layout/6_final.v))
$(eval $(call latency_level,sg1066_800_eco2,build/sg1066_800_eco2-latency,$(ECO1_DIR),$(LAT_DEFAULT_PERIOD_NS),base limit,\
  build/sg1066_eco2/layout/6_final.v))
