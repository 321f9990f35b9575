# Synthesis into build/synth, and the early sign-off run on its netlist.
# Needs tools/tools.mk included before it.

N_COMP ?= 2
# Other sizes go to a folder of their own, so the default netlist stays what sign-off reads.
SYNTH_DIR ?= $(if $(filter 2,$(N_COMP)),build/synth,build/synth/n_comp_$(N_COMP))
SYNTH_NETLIST = $(SYNTH_DIR)/1_2_yosys.v
EARLY_DIR ?= build/signoff-early

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
SYNTH_INPUTS = design.json $(RTL_FILES) $(wildcard rtl/*.svh) flow/config.mk constraints/func.sdc \
               $(wildcard tools/*.mk tools/*.tcl)

.PHONY: synth early

synth: $(SYNTH_NETLIST)

# A failed run leaves no netlist, old or half-made.
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -f $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_DIR)/1_synth.sdc
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/config.mk N_COMP=$(N_COMP) \
	  RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
	  LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects \
	  || { rm -f $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_DIR)/1_synth.sdc; exit 1; }

early: $(SYNTH_NETLIST)
	signoff run signoff/etamine_bgs.toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS)
