# Scan shift check of the stitched netlist.
# From the repository root: make scan-sim [SCAN_INPUT=build/layout/NAME.odb or NAME.v]

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ifndef PNR
include $(SCAN_ROOT)/tools/tools.mk
endif

SCAN_SCRIPTS = $(SCAN_ROOT)/tests/scan
SCAN_BUILD = $(SCAN_ROOT)/build/scan
FLOW_HOME ?= /opt/orfs/flow

# input
# The routed netlist once it exists, else the placed database. Fixed when
# make reads this file (:=), so that the netlist rule and its recipes agree;
# a make that builds the route first calls scan-sim in a make of its own.
SCAN_LAYOUT_DIR ?= $(SCAN_ROOT)/build/layout
ifndef SCAN_INPUT
SCAN_INPUT := $(or $(wildcard $(SCAN_LAYOUT_DIR)/6_final.v),$(SCAN_LAYOUT_DIR)/3_place.odb)
endif

# design
SCAN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_core clk_core hclk
SCAN_SYNC_FIRST_STAGES = u_sync_rst_core.stage1 u_sync_rst_host.stage1 'u_regs.u_sync_*.stage1'

# models
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACRO_MODELS = $(SCAN_ROOT)/tb/models/fakeram7_128x64.sv $(SCAN_ROOT)/tb/models/fakeregfile_128x64.sv
SCAN_MODELS = $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS)

SCAN_CHECK = python3 $(SCAN_SCRIPTS)/scan_chains.py --models $(SCAN_MODELS) --clocks $(SCAN_CLOCKS) \
  --sync-first-stages $(SCAN_SYNC_FIRST_STAGES) --simulator "$(SIM)"

# netlist
ifeq ($(suffix $(SCAN_INPUT)),.odb)
SCAN_NETLIST := $(SCAN_BUILD)/$(basename $(notdir $(SCAN_INPUT))).v
$(SCAN_NETLIST): $(SCAN_INPUT) $(SCAN_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(PNR) $(SCAN_SCRIPTS)/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }
else
SCAN_NETLIST := $(SCAN_INPUT)
endif

.PHONY: scan-sim scan-sim-design scan-sim-broken

scan-sim: scan-sim-broken scan-sim-design

# A run's files go to build/scan/NAME, after the netlist's name.
SCAN_WORK = $(SCAN_BUILD)/$(basename $(notdir $(SCAN_NETLIST)))

scan-sim-design: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	set -o pipefail; $(SCAN_CHECK) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) | tee $(SCAN_WORK).log

# broken copies
# The check must fail on a chain cut open, on two chains' scan inputs
# swapped, and on one flop whose scan enable is tied low.
scan-sim-broken: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	@set -e; for mode in cut swap enable; do \
	  work=$(SCAN_BUILD)/broken-$$mode; \
	  python3 $(SCAN_SCRIPTS)/break_chain.py --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --mode $$mode \
	    --out $$work/broken.v; \
	  if $(SCAN_CHECK) --netlist $$work/broken.v --work $$work > $$work.log 2>&1; then \
	    echo "scan-sim-broken: the check passed a netlist with a $$mode chain, see $$work.log"; exit 1; \
	  fi; \
	  grep -E '^FAIL |^[0-9]+ passed, [1-9][0-9]* failed$$' $$work.log || \
	    { echo "scan-sim-broken: no failure count in $$work.log"; exit 1; }; \
	done
