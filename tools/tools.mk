# Tool commands of the flow. Other makefiles call only SYNTH, PNR, SIM and EQCHECK; CI calls tools-check.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# Synthesis: gatesyn's built-in ORFS script on the variables of DESIGN_CONFIG.
# Call: $(SYNTH) DESIGN_CONFIG=CONFIG RESULTS_DIR=DIR REPORTS_DIR=DIR LOG_DIR=DIR [N_COMP=N]
# Writes RESULTS_DIR/1_2_yosys.v and RESULTS_DIR/1_synth.sdc.
# It starts from an empty environment, so that the flow's variables come from DESIGN_CONFIG alone and
# not from what other stages' makefiles export (their platform copy, netlist or results folder).
SYNTH = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
        $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/orfs.mk gatesyn-orfs NUM_CORES=$(THREADS)

# Place and route: laypnr, which takes OpenROAD's command line and Tcl.
# Call: $(PNR) SCRIPT.tcl
PNR = laypnr -exit -no_init -threads $(THREADS)

# Simulation: four-state, compiles and runs at once; exits 1 on $$error or a failed assertion.
# Call: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# Equivalence: a job file written as 'gatesyn help ref' shows.
# Call: $(EQCHECK) JOB.yaml
EQCHECK = eqcheck --config

# Presence: each tool command on PATH, one line each; fails naming the missing ones.
# The default goal of the including makefile is kept: this is the first rule in most of them.
# Call: make tools-check
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: tools-check
tools-check:
	@missing=; for tool in $(TOOL_COMMANDS); do \
	  if found=$$(command -v $$tool); then echo "tool $$tool: $$found"; \
	  else echo "tool $$tool: missing"; missing="$$missing $$tool"; fi; \
	done; \
	[ -z "$$missing" ] || { echo "tools-check: not on PATH:$$missing" >&2; exit 1; }

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
