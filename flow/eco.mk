# Metal-only ECO on the base's final database: the delta mapped onto spare
# types, applied by reconnecting spares, the changed nets routed alone, the
# result spliced into the base's DEF, checked, and streamed. Each step reads
# the one before and writes into build/ECO_NAME/layout; the base's folder is
# only read. From the repository root: make eco1-layout (the top Makefile
# includes this file after flow/route.mk).

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_LAYOUT_TARGETS := eco1-layout eco1-apply eco1-route eco1-masks eco1-views eco1-splice-broken eco1-synth-netlist \
  eco1-masks-broken

ifndef ECO_INNER

# Synthesis of the patched RTL (eco1-sources, eco/eco.mk), as the base's: its
# netlist is the golden of the ECO's equivalence and sign-off's files.synth.
# Its cells are never placed: the ECO maps its delta onto spares instead.
ECO1_SYNTH_DIR = build/eco1/synth
.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_DIR)/1_2_yosys.v
$(ECO1_SYNTH_DIR)/1_2_yosys.v: build/eco1/design.json flow/config.mk constraints/func.sdc $(wildcard tools/*.mk tools/*.tcl)
	rm -f $@ $(ECO1_SYNTH_DIR)/1_synth.sdc
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/config.mk N_COMP=$(N_COMP) \
	  VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + f for f in json.load(open(sys.argv[1]))["files"]))' build/eco1/design.json)" \
	  RESULTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR) REPORTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/reports \
	  LOG_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/logs OBJECTS_DIR=$(CURDIR)/$(ECO1_SYNTH_DIR)/objects \
	  || { rm -f $@ $(ECO1_SYNTH_DIR)/1_synth.sdc; exit 1; }

.PHONY: $(ECO_LAYOUT_TARGETS)
$(ECO_LAYOUT_TARGETS):
	+$(MAKE) --no-print-directory -f $(ECO_MK) ECO_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 $@

else

include $(dir $(ECO_MK))route.mk

ECO_NAME = eco1
ECO_BASE_DIR := $(RESULTS_DIR)
ECO_DIR = $(LAYOUT_ROOT)/build/$(ECO_NAME)/layout
ECO_DELTA_SOURCE = $(LAYOUT_ROOT)/eco/$(ECO_NAME)_delta.v
ECO_NETMAP = $(LAYOUT_ROOT)/eco/$(ECO_NAME)_nets.txt
# Hold slack in ps that each endpoint the ECO feeds must keep at FF on
# placement estimates, else it gets spare delay buffers; the base keeps
# ECO_HOLD_MARGIN (5 ps) on its own extraction.
export ECO_HOLD_RESERVE = 10
# Top layer of the ECO's wires: the changed mask layers are M1 (via pads)
# to this one and the vias between them.
export ECO_TOP_LAYER = M7

# spare masters that the delta may use: every combinational role of the
# islands but the delay buffers, which hold repair keeps
ECO_MASTERS = $(foreach word,$(SPARE_ROW_LOWER) $(SPARE_ROW_UPPER),$(if $(filter sdff tiehi tielo dly,$(firstword $(subst :, ,$(word)))),,$(word 2,$(subst :, ,$(word)))))
ECO_LIBS = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _RVT_SS_,$(lib)),$(if $(or $(findstring _AO_,$(lib)),\
  $(findstring _OA_,$(lib)),$(findstring _INVBUF_,$(lib)),$(findstring _SIMPLE_,$(lib))),$(lib))))
ECO_SCRIPTS = $(STAGES_DIR)/eco_map.py $(LAYOUT_ROOT)/eco/delta_cells.py

.DELETE_ON_ERROR:

# delta onto spare types
$(ECO_DIR)/delta.v: $(ECO_DELTA_SOURCE) $(STAGES_DIR)/eco_map.py $(LAYOUT_ROOT)/flow/layout.mk
	@mkdir -p $(ECO_DIR)
	python3 $(STAGES_DIR)/eco_map.py --delta $< --top $(ECO_NAME)_delta $(addprefix --lib ,$(ECO_LIBS)) \
	  --masters "$(ECO_MASTERS)" --out $@ --log $(ECO_DIR)/delta.log
$(ECO_DIR)/delta.tsv: $(ECO_DIR)/delta.v $(LAYOUT_ROOT)/eco/delta_cells.py
	python3 $(LAYOUT_ROOT)/eco/delta_cells.py --netlist $< --masters "$(ECO_MASTERS)" --out $@

# apply on the base's final database
$(ECO_DIR)/eco_apply.def: $(ECO_DIR)/delta.tsv $(ECO_NETMAP) $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/3_spares.odb \
    $(STAGES_DIR)/eco_apply.tcl $(STAGES_DIR)/spares.tcl $(ROUTE_COMMON)
	set -o pipefail; cd $(ECO_DIR) && ECO_DIR=$(ECO_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_SPARE_LIST=$(ECO_BASE_DIR)/3_spares.csv ECO_DELTA=$(ECO_DIR)/delta.tsv ECO_NETMAP=$(ECO_NETMAP) \
	  $(PNR) $(STAGES_DIR)/eco_apply.tcl 2>&1 | tee $(ECO_DIR)/eco_apply.log
eco1-apply: $(ECO_DIR)/eco_apply.def

# the changed nets routed alone, then spliced into the patched DEF
$(ECO_DIR)/scratch.def: $(ECO_DIR)/eco_apply.def $(STAGES_DIR)/eco_def.py
	python3 $(STAGES_DIR)/eco_def.py hold --def $< --changed $(ECO_DIR)/eco_changed_nets.txt --lef $(TECH_LEF) --out $@
$(ECO_DIR)/scratch_routed.def: $(ECO_DIR)/scratch.def $(STAGES_DIR)/eco_route.tcl $(STAGE_COMMON)
	set -o pipefail; cd $(ECO_DIR) && ECO_DIR=$(ECO_DIR) ECO_SCRATCH_DEF=$< ECO_ROUTED_DEF=$@ \
	  $(PNR) $(STAGES_DIR)/eco_route.tcl 2>&1 | tee $(ECO_DIR)/eco_route.log
$(ECO_DIR)/6_final.def: $(ECO_DIR)/scratch_routed.def $(ECO_BASE_DIR)/6_final.def $(STAGES_DIR)/eco_def.py
	python3 $(STAGES_DIR)/eco_def.py splice --def $(ECO_DIR)/eco_apply.def --routed $< --base $(ECO_BASE_DIR)/6_final.def \
	  --changed $(ECO_DIR)/eco_changed_nets.txt --report $(ECO_DIR)/eco_splice.rpt --out $@
eco1-route: $(ECO_DIR)/6_final.def

# read back, checked, extracted and timed
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.def $(STAGES_DIR)/eco_final.tcl $(ROUTE_COMMON)
	set -o pipefail; cd $(ECO_DIR) && RESULTS_DIR=$(ECO_DIR) ECO_FINAL_DEF=$< ECO_UNUSED_SPARES=$(ECO_DIR)/eco_spares_unused.csv \
	  $(PNR) $(STAGES_DIR)/eco_final.tcl 2>&1 | tee $(ECO_DIR)/eco_final.log

# The base's synthesized netlist with the same delta: new registers named as
# their spare flops. Equivalence chains through it (patched RTL = it = the
# ECO's routed netlist), and sign-off takes it as files.synth.
$(ECO_DIR)/eco_synth.v: $(ECO_DIR)/eco_apply.def $(SYNTH_NETLIST_FILES) $(STAGES_DIR)/eco_netlist.py
	python3 $(STAGES_DIR)/eco_netlist.py --netlist $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) --delta $(ECO_DIR)/delta.tsv \
	  --netmap $(ECO_NETMAP) --flop DFFHQNx1_ASAP7_75t_R --used $(ECO_DIR)/eco_spares_used.txt --out $@

# GDS, as the base's
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(STAGES_DIR)/6_gds.py
	set -o pipefail; cd $(ECO_DIR) && klayout -zz -r $(STAGES_DIR)/6_gds.py \
	  -rd design=$(ECO_DIR)/6_final.def -rd out=$(ECO_DIR)/6_final.tmp.gds -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_FILES)" \
	  2>&1 | tee $(ECO_DIR)/6_gds.log
	mv $(ECO_DIR)/6_final.tmp.gds $@

# the mask layers that differ from the base
$(ECO_DIR)/eco_masks.txt: $(ECO_DIR)/6_final.gds $(ECO_BASE_DIR)/6_final.gds $(STAGES_DIR)/eco_masks.py
	$(PYTHON_EXE) $(STAGES_DIR)/eco_masks.py --base $(ECO_BASE_DIR)/6_final.gds --eco $< \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@
eco1-masks: $(ECO_DIR)/eco_masks.txt

# The mask check must fail on the ECO's GDS with one cell moved by a site.
eco1-masks-broken: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_DIR)/broken
	$(PYTHON_EXE) $(STAGES_DIR)/eco_masks_break.py --gds $< --out $(ECO_DIR)/broken/6_final.gds
	@if $(PYTHON_EXE) $(STAGES_DIR)/eco_masks.py --base $(ECO_BASE_DIR)/6_final.gds --eco $(ECO_DIR)/broken/6_final.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_DIR)/broken/eco_masks.txt > /dev/null; then \
	  echo "eco1-masks-broken: the mask check passed a moved cell"; exit 1; fi
	@grep '^FAULT' $(ECO_DIR)/broken/eco_masks.txt && echo "eco1-masks-broken: the mask check failed on a moved cell, as it must"

# The spare check on the ECO's database: the unused spares as in the base
$(ECO_DIR)/6_final_spare_check.rpt: $(ECO_DIR)/6_final.odb $(STAGES_DIR)/spare_check.tcl $(STAGES_DIR)/spares.tcl
	set -o pipefail; cd $(ECO_DIR) && SPARE_DATABASE=$< SPARE_LIST=$(ECO_DIR)/eco_spares_unused.csv \
	  SPARE_USED=$(ECO_DIR)/eco_spares_used.txt SPARE_REPORT=$@.tmp \
	  $(PNR) $(STAGES_DIR)/spare_check.tcl 2>&1 | tee $(ECO_DIR)/6_final_spare_check.log
	mv $@.tmp $@

eco1-synth-netlist: $(ECO_DIR)/eco_synth.v

# Hand-off views of the ECO, by the base's view rules on the ECO's folder;
# its final database and GDS are this file's, not remade there.
eco1-views: $(ECO_DIR)/6_final.gds
	+$(MAKE) --no-print-directory -f $(ROUTE_MK) ROUTE_INNER=1 LAYOUT_INNER=1 LAYOUT_DIR=$(ECO_DIR) \
	  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds views

eco1-layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/eco_masks.txt $(ECO_DIR)/6_final_spare_check.rpt $(ECO_DIR)/eco_synth.v

# The splice check must fail on a patched DEF in which one other net's wire
# moved: a copy with the first held net's first coordinate shifted by one
# track.
eco1-splice-broken: $(ECO_DIR)/scratch_routed.def
	python3 $(STAGES_DIR)/eco_def.py shift --def $(ECO_DIR)/eco_apply.def --changed $(ECO_DIR)/eco_changed_nets.txt \
	  --out $(ECO_DIR)/broken/eco_apply.def
	@if python3 $(STAGES_DIR)/eco_def.py splice --def $(ECO_DIR)/broken/eco_apply.def --routed $< \
	    --base $(ECO_BASE_DIR)/6_final.def --changed $(ECO_DIR)/eco_changed_nets.txt \
	    --report $(ECO_DIR)/broken/eco_splice.rpt --out $(ECO_DIR)/broken/6_final.def; then \
	  echo "eco1-splice-broken: the splice passed a moved net"; exit 1; fi
	@grep '^FAULT net .* differs from the base' $(ECO_DIR)/broken/eco_splice.rpt && \
	  echo "eco1-splice-broken: the splice failed on a moved net, as it must"

endif
