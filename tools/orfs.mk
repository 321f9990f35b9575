# Read after the flow's Makefile, so that the flow's variables are in the environment.

HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_GATESYN_TCL = $(HOOK_DIR)/synth.tcl
export SYNTH_GATESYN_GATING = all
# An SDC file in gatesyn reads only below a few folders, DESIGN_HOME among them; the
# constraints source the sign-off helper from there. Synthesis reads no design from DESIGN_HOME.
export DESIGN_HOME = /opt/signoff
export PNR_TOOL = laypnr

.PHONY: gatesyn-orfs
gatesyn-orfs:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	set -o pipefail; gatesyn --orfs 2>&1 | tee $(LOG_DIR)/1_2_synth.log
