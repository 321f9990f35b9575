# Synthesis into GRADE_DIR/synth (build/synth for the base), and the early
# sign-off run on its netlist.
# Needs tools/tools.mk included before it.

# grade: build folder, sources and constraint parameters (flow/grades/)
include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk

N_COMP ?= 2
# Other sizes go to a folder of their own, so the default netlist stays what sign-off reads.
SYNTH_DIR ?= $(if $(filter 2,$(N_COMP)),$(GRADE_DIR)/synth,$(GRADE_DIR)/synth/n_comp_$(N_COMP))
SYNTH_NETLIST = $(SYNTH_DIR)/1_2_yosys.v
EARLY_DIR ?= build/signoff-early

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
SYNTH_INPUTS = $(GRADE_DESIGN) $(GRADE_ROOT)/flow/grades/$(GRADE).mk $(RTL_FILES) $(wildcard rtl/*.svh) flow/config.mk constraints/func.sdc \
               $(SDC_PARAMETERS) $(wildcard tools/*.mk tools/*.tcl)

# A grade with its own design description names its files; the base's come
# from design.json in flow/config.mk. A grade's constraint parameters reach
# synthesis by tools/synth.tcl; its effort becomes the tool's option in
# tools/tools.mk (SYNTH_EFFORT_SETTING).
SYNTH_GRADE_ARGS = $(if $(filter-out design.json,$(GRADE_DESIGN)),VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))") \
                   $(if $(SDC_PARAMETERS),SDC_PARAMETERS=$(SDC_PARAMETERS)) \
                   $(call SYNTH_EFFORT_SETTING,$(GRADE_SYNTH_EFFORT)) \
                   $(if $(GRADE_SYNTH_PERIOD),SYNTH_CLK_CORE_PERIOD=$(GRADE_SYNTH_PERIOD))

.PHONY: synth early

synth: $(SYNTH_NETLIST)

# A failed run leaves no netlist, old or half-made.
# A level that reads another's netlist (GRADE_FROZEN) never synthesizes it.
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	$(if $(GRADE_FROZEN),$(error $(GRADE): synthesis: $(GRADE_FROZEN)))
	rm -f $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_DIR)/1_synth.sdc
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/config.mk N_COMP=$(N_COMP) $(strip $(SYNTH_GRADE_ARGS)) \
	  RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
	  LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects \
	  || { rm -f $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_DIR)/1_synth.sdc; exit 1; }

early: $(SYNTH_NETLIST)
	signoff run signoff/etamine_bgs.toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS)
