# Metal-only ECO on the base's final database: the delta mapped onto spare
# types, applied by reconnecting spares, the changed nets routed alone, the
# result spliced into the base's DEF, checked, and streamed. Each step reads
# the one before and writes into build/ECO_NAME/layout; the base's folder is
# only read. From the repository root: make eco1-layout (the top Makefile
# includes this file after flow/route.mk).
# Two ECOs, each the same steps (eco-layout, eco-apply, ... in the inner
# make): eco1-STEP, change orders ECO-1 and ECO-2 on release 1.2's layers
# (grade base); sg1066_eco2-STEP, ECO-2 on the speed grade's routed database
# (flow/grades/sg1066_eco2.mk, which names its base folder and change orders).

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_STEPS := layout apply route masks views splice-broken synth-netlist masks-broken
ECO_LAYOUT_TARGETS := $(addprefix eco1-,$(ECO_STEPS)) $(addprefix sg1066_eco2-,$(ECO_STEPS))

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
$(addprefix eco1-,$(ECO_STEPS)): eco1-%:
	+$(MAKE) --no-print-directory -f $(ECO_MK) ECO_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 eco-$*
# The grade's files that the ECO reads, held as they are (make -o): the grade
# file stops any stage of the grade's own under it (GRADE_FROZEN).
SG1066_ECO2_KEEP := $(addprefix -o $(CURDIR)/build/sg1066/layout/,6_final.odb 6_final.def 6_final.gds 3_spares.odb)
$(addprefix sg1066_eco2-,$(ECO_STEPS)): sg1066_eco2-%:
	+$(MAKE) --no-print-directory -f $(ECO_MK) ECO_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 GRADE=sg1066_eco2 \
	  $(SG1066_ECO2_KEEP) eco-$*

else

include $(dir $(ECO_MK))route.mk

# The ECO's name and folder, and its base: the layout folder of the grade
# (release 1.2's for the base; a grade file gives its own name).
ECO_NAME ?= eco1
ECO_BASE_DIR := $(RESULTS_DIR)
ECO_DIR = $(LAYOUT_ROOT)/build/$(ECO_NAME)/layout
# The change orders on the base's layers, applied in this order, each with
# its delta module eco/NAME_delta.v and net map eco/NAME_nets.txt: ECO-1's
# cells take the same spares as in release 1.4, ECO-2's the nearest free
# ones to its own registers. A grade file that gives its own ECO names its
# change orders (flow/grades/sg1066_eco2.mk: ECO-2 alone).
ECO_CHANGES ?= eco1 eco2
ECO_DELTA_SOURCES = $(foreach change,$(ECO_CHANGES),$(LAYOUT_ROOT)/eco/$(change)_delta.v)
ECO_NETMAPS = $(foreach change,$(ECO_CHANGES),$(LAYOUT_ROOT)/eco/$(change)_nets.txt)
ECO_DELTAS = $(foreach change,$(ECO_CHANGES),$(ECO_DIR)/delta_$(change).tsv)
# Spare for each delta cell: the nearest free one to the change order's
# anchor (anchor), or to the base registers that the cell reads or drives
# (pins; flow/stages/eco_apply.tcl). Release 1.5 keeps anchor.
export ECO_CELL_PLACEMENT ?= anchor
# Hold slack in ps that each endpoint the ECO feeds must keep at FF on
# placement estimates, else it gets spare delay buffers; the base keeps
# ECO_HOLD_MARGIN (5 ps) on its own extraction.
export ECO_HOLD_RESERVE = 10
# Top layer of the ECO's new wires and of its cuts: a metal fix pays for
# each mask it changes, so the branches to new pins, the new nets and the
# cuts of lost pins stay on M1 to this layer and the vias between them
# (V1 to V3), and the masks above stay the base's.
export ECO_WIRE_TOP_LAYER = M4
# The mask layers that may differ from the base's: the metals and vias up to
# ECO_WIRE_TOP_LAYER. The mask check fails on any other.
ECO_ALLOWED_MASKS = M1 M2 M3 M4 V1 V2 V3
# The router's scratch DEF (eco_def.py hold) keeps a routed net's whole
# wiring on the net as FIXED wires, and the router's top layer is
# ECO_WIRE_TOP_LAYER: it then joins each new branch to the kept wiring on
# that layer or below and moves none of it. Tried and left (runs/eco1-m4.rst):
# ROUTED kept wiring, which the router moved and joined on M5 and M6; FIXED
# wiring under the full layer range, which it joined on M5 and M6 by new
# via stacks; ECO_SPLIT_UPPER = 1, the wiring above held as a net of its own,
# which parted the kept wiring into islands that the router joined again.
ECO_SPLIT_UPPER ?= 0
ECO_BLOCK_LAYERS ?= V4
export ECO_ROUTER_TOP_LAYER ?= $(MAX_ROUTING_LAYER)
# cell LEFs, for the pins that the cut frees
ECO_CELL_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

# spare masters that the delta may use: every combinational role of the
# islands but the delay buffers, which hold repair keeps
ECO_MASTERS = $(foreach word,$(SPARE_ROW_LOWER) $(SPARE_ROW_UPPER),$(if $(filter sdff tiehi tielo dly,$(firstword $(subst :, ,$(word)))),,$(word 2,$(subst :, ,$(word)))))
ECO_LIBS = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _RVT_SS_,$(lib)),$(if $(or $(findstring _AO_,$(lib)),\
  $(findstring _OA_,$(lib)),$(findstring _INVBUF_,$(lib)),$(findstring _SIMPLE_,$(lib))),$(lib))))
ECO_SCRIPTS = $(STAGES_DIR)/eco_map.py $(LAYOUT_ROOT)/eco/delta_cells.py

.DELETE_ON_ERROR:
# the mapped deltas are read again by the netlist stage
.PRECIOUS: $(ECO_DIR)/delta_%.v

# each delta onto spare types
# (synthesis by $(SYNTH_MAP) of tools/tools.mk)
$(ECO_DIR)/delta_%.v: $(LAYOUT_ROOT)/eco/%_delta.v $(STAGES_DIR)/eco_map.py $(firstword $(SYNTH_MAP)) $(LAYOUT_ROOT)/flow/layout.mk
	@mkdir -p $(ECO_DIR)
	python3 $(STAGES_DIR)/eco_map.py --delta $< --top $*_delta $(addprefix --lib ,$(ECO_LIBS)) \
	  --masters "$(ECO_MASTERS)" --map "$(SYNTH_MAP)" --out $@ --log $(ECO_DIR)/delta_$*.log
$(ECO_DIR)/delta_%.tsv: $(ECO_DIR)/delta_%.v $(LAYOUT_ROOT)/eco/delta_cells.py
	python3 $(LAYOUT_ROOT)/eco/delta_cells.py --netlist $< --masters "$(ECO_MASTERS)" --out $@

# apply on the base's final database; the base's final files are recorded
# first (eco_base.sha256), for the measurements that follow the chain of
# databases from the base's stages into the ECO (flow/measure/layout_inputs.py)
$(ECO_DIR)/eco_apply.def: $(ECO_DELTAS) $(ECO_NETMAPS) $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/3_spares.odb \
    $(STAGES_DIR)/eco_apply.tcl $(STAGES_DIR)/spares.tcl $(ROUTE_COMMON)
	sha256sum $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.def > $(ECO_DIR)/eco_base.sha256
	set -o pipefail; cd $(ECO_DIR) && ECO_DIR=$(ECO_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_SPARE_LIST=$(ECO_BASE_DIR)/3_spares.csv ECO_DELTA="$(ECO_DELTAS)" ECO_NETMAP="$(ECO_NETMAPS)" \
	  $(PNR) $(STAGES_DIR)/eco_apply.tcl 2>&1 | tee $(ECO_DIR)/eco_apply.log
eco-apply: $(ECO_DIR)/eco_apply.def

# Each lost pin's branch, listed before the cut (the layers it touches),
# then cut at the lowest layer that frees the pin (eco_wires.py cut).
# ECO_KEEP_PATCHES = 1 keeps a patch that lies on a kept shape, such as a
# via's landing held to the layer's minimum area; release 1.5 was cut
# without it and keeps its layout.
ECO_KEEP_PATCHES ?= 0
ECO_CUT_OPTIONS = $(if $(filter 1,$(ECO_KEEP_PATCHES)),--keep-patches)
$(ECO_DIR)/eco_branches.rpt: $(ECO_DIR)/eco_apply.def $(STAGES_DIR)/eco_wires.py
	python3 $(STAGES_DIR)/eco_wires.py branches --def $< --lost $(ECO_DIR)/eco_lost_pins.txt --tech-lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(ECO_CELL_LEFS)) --cut-top-layer $(ECO_WIRE_TOP_LAYER) $(ECO_CUT_OPTIONS) --report $@.tmp
	mv $@.tmp $@
$(ECO_DIR)/eco_cut.def: $(ECO_DIR)/eco_apply.def $(ECO_DIR)/eco_branches.rpt $(STAGES_DIR)/eco_wires.py
	python3 $(STAGES_DIR)/eco_wires.py cut --def $< --lost $(ECO_DIR)/eco_lost_pins.txt --tech-lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(ECO_CELL_LEFS)) --cut-top-layer $(ECO_WIRE_TOP_LAYER) $(ECO_CUT_OPTIONS) \
	  --report $(ECO_DIR)/eco_cut.rpt --cuts $(ECO_DIR)/eco_cuts.txt --stubs $(ECO_DIR)/eco_stubs.txt \
	  --rejoin $(ECO_DIR)/eco_rejoin_nets.txt --out $@

# the nets that gained a pin, and the new ones, routed with every other net
# held; then spliced into the cut DEF and checked
$(ECO_DIR)/scratch.def: $(ECO_DIR)/eco_cut.def $(ECO_BASE_DIR)/6_final.def $(STAGES_DIR)/eco_def.py
	python3 $(STAGES_DIR)/eco_def.py hold --def $< --changed $(ECO_DIR)/eco_changed_nets.txt --lef $(TECH_LEF) \
	  --base $(ECO_BASE_DIR)/6_final.def --rejoin $(ECO_DIR)/eco_rejoin_nets.txt --routed-list $(ECO_DIR)/eco_routed_nets.txt \
	  --top-layer $(ECO_WIRE_TOP_LAYER) --split-upper $(ECO_SPLIT_UPPER) \
	  --block-layers "$(ECO_BLOCK_LAYERS)" --out $@
$(ECO_DIR)/scratch_routed.def: $(ECO_DIR)/scratch.def $(STAGES_DIR)/eco_route.tcl $(STAGE_COMMON)
	set -o pipefail; cd $(ECO_DIR) && ECO_DIR=$(ECO_DIR) ECO_SCRATCH_DEF=$< ECO_ROUTED_DEF=$@ \
	  ECO_ROUTED_LIST=$(ECO_DIR)/eco_routed_nets.txt \
	  $(PNR) $(STAGES_DIR)/eco_route.tcl 2>&1 | tee $(ECO_DIR)/eco_route.log
ECO_SPLICE = python3 $(STAGES_DIR)/eco_wires.py splice --routed $(ECO_DIR)/scratch_routed.def \
  --base $(ECO_BASE_DIR)/6_final.def --changed $(ECO_DIR)/eco_changed_nets.txt --cuts $(ECO_DIR)/eco_cuts.txt \
  --tech-lef $(TECH_LEF) --top-layer $(ECO_WIRE_TOP_LAYER) $(addprefix --cell-lef ,$(ECO_CELL_LEFS))
$(ECO_DIR)/6_final.def: $(ECO_DIR)/scratch_routed.def $(ECO_DIR)/eco_cut.def $(ECO_BASE_DIR)/6_final.def $(STAGES_DIR)/eco_wires.py
	$(ECO_SPLICE) --cut-def $(ECO_DIR)/eco_cut.def --report $(ECO_DIR)/eco_splice.rpt --out $@
eco-route: $(ECO_DIR)/6_final.def

# read back, checked, extracted and timed
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.def $(STAGES_DIR)/eco_final.tcl $(ROUTE_COMMON)
	set -o pipefail; cd $(ECO_DIR) && RESULTS_DIR=$(ECO_DIR) ECO_FINAL_DEF=$< ECO_UNUSED_SPARES=$(ECO_DIR)/eco_spares_unused.csv \
	  ECO_STUBS=$(ECO_DIR)/eco_stubs.txt \
	  $(PNR) $(STAGES_DIR)/eco_final.tcl 2>&1 | tee $(ECO_DIR)/eco_final.log

# The base's synthesized netlist with the same delta: new registers named as
# their spare flops. Equivalence chains through it (patched RTL = it = the
# ECO's routed netlist), and sign-off takes it as files.synth.
$(ECO_DIR)/eco_synth.v: $(ECO_DIR)/eco_apply.def $(SYNTH_NETLIST_FILES) $(STAGES_DIR)/eco_netlist.py $(ECO_NETMAPS)
	python3 $(STAGES_DIR)/eco_netlist.py --netlist $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) \
	  $(foreach change,$(ECO_CHANGES),--delta $(ECO_DIR)/delta_$(change).tsv --netmap $(LAYOUT_ROOT)/eco/$(change)_nets.txt) \
	  --flop DFFHQNx1_ASAP7_75t_R --used $(ECO_DIR)/eco_spares_used.txt --out $@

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
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed "$(ECO_ALLOWED_MASKS)" --out $@
eco-masks: $(ECO_DIR)/eco_masks.txt

# The mask check must fail on the ECO's GDS with one cell moved by a site,
# and on a copy with one M5 shape moved (a layer outside ECO_ALLOWED_MASKS).
eco-masks-broken: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_DIR)/broken
	$(PYTHON_EXE) $(STAGES_DIR)/eco_masks_break.py --gds $< --out $(ECO_DIR)/broken/6_final.gds
	@if $(PYTHON_EXE) $(STAGES_DIR)/eco_masks.py --base $(ECO_BASE_DIR)/6_final.gds --eco $(ECO_DIR)/broken/6_final.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed "$(ECO_ALLOWED_MASKS)" --out $(ECO_DIR)/broken/eco_masks.txt > /dev/null; then \
	  echo "$(ECO_NAME)-masks-broken: the mask check passed a moved cell"; exit 1; fi
	@grep '^FAULT' $(ECO_DIR)/broken/eco_masks.txt && echo "$(ECO_NAME)-masks-broken: the mask check failed on a moved cell, as it must"
	$(PYTHON_EXE) $(STAGES_DIR)/eco_masks_break.py --gds $< --layer M5 --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --out $(ECO_DIR)/broken/6_final_m5.gds
	@if $(PYTHON_EXE) $(STAGES_DIR)/eco_masks.py --base $(ECO_BASE_DIR)/6_final.gds --eco $(ECO_DIR)/broken/6_final_m5.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed "$(ECO_ALLOWED_MASKS)" --out $(ECO_DIR)/broken/eco_masks_m5.txt > /dev/null; then \
	  echo "$(ECO_NAME)-masks-broken: the mask check passed a moved M5 shape"; exit 1; fi
	@grep '^FAULT.*M5' $(ECO_DIR)/broken/eco_masks_m5.txt && echo "$(ECO_NAME)-masks-broken: the mask check failed on a moved M5 shape, as it must"

# The spare check on the ECO's database: the unused spares as in the base
$(ECO_DIR)/6_final_spare_check.rpt: $(ECO_DIR)/6_final.odb $(STAGES_DIR)/spare_check.tcl $(STAGES_DIR)/spares.tcl
	set -o pipefail; cd $(ECO_DIR) && SPARE_DATABASE=$< SPARE_LIST=$(ECO_DIR)/eco_spares_unused.csv \
	  SPARE_USED=$(ECO_DIR)/eco_spares_used.txt SPARE_REPORT=$@.tmp \
	  $(PNR) $(STAGES_DIR)/spare_check.tcl 2>&1 | tee $(ECO_DIR)/6_final_spare_check.log
	mv $@.tmp $@

# The stubs' share of their nets' capacitance: the final DEF and a copy
# without the stubs, each extracted by OpenRCX (flow/measure/extract.tcl).
ECO_EXTRACT = TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" RCX_RULES=$(RCX_RULES) \
  openroad -exit -no_init -no_splash -threads $(THREADS) $(LAYOUT_ROOT)/flow/measure/extract.tcl
$(ECO_DIR)/eco_stub_cap.rpt: $(ECO_DIR)/6_final.def $(ECO_DIR)/eco_cut.def $(STAGES_DIR)/eco_wires.py $(STAGES_DIR)/eco_stub_cap.py
	@mkdir -p $(ECO_DIR)/stubs
	@if ! grep -qv '^#' $(ECO_DIR)/eco_stubs.txt; then \
	  python3 $(STAGES_DIR)/eco_stub_cap.py --stubs $(ECO_DIR)/eco_stubs.txt --out $@; exit $$?; fi; \
	python3 $(STAGES_DIR)/eco_wires.py strip --def $(ECO_DIR)/6_final.def --shapes $(ECO_DIR)/eco_stubs.txt \
	  --tech-lef $(TECH_LEF) --out $(ECO_DIR)/stubs/no_stubs.def && \
	cd $(ECO_DIR)/stubs && MEASURE_DEF=$(ECO_DIR)/6_final.def MEASURE_SPEF=$(ECO_DIR)/stubs/with_stubs.spef \
	  $(ECO_EXTRACT) > $(ECO_DIR)/stubs/with_stubs.log 2>&1 && \
	MEASURE_DEF=$(ECO_DIR)/stubs/no_stubs.def MEASURE_SPEF=$(ECO_DIR)/stubs/no_stubs.spef \
	  $(ECO_EXTRACT) > $(ECO_DIR)/stubs/no_stubs.log 2>&1 && \
	python3 $(STAGES_DIR)/eco_stub_cap.py --with-stubs $(ECO_DIR)/stubs/with_stubs.spef \
	  --without-stubs $(ECO_DIR)/stubs/no_stubs.spef --stubs $(ECO_DIR)/eco_stubs.txt --out $@

eco-synth-netlist: $(ECO_DIR)/eco_synth.v

# Hand-off views of the ECO, by the base's view rules on the ECO's folder;
# its final database and GDS are this file's, not remade there.
eco-views: $(ECO_DIR)/6_final.gds
	+$(MAKE) --no-print-directory -f $(ROUTE_MK) ROUTE_INNER=1 LAYOUT_INNER=1 LAYOUT_DIR=$(ECO_DIR) \
	  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds views

eco-layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/eco_masks.txt $(ECO_DIR)/6_final_spare_check.rpt $(ECO_DIR)/eco_synth.v \
  $(ECO_DIR)/eco_stub_cap.rpt

# The splice check must fail on a patched DEF in which one other net's wire
# moved (a copy of the cut DEF with the first held net's first coordinate
# shifted by one track), and on a routed DEF in which one kept segment of a
# changed net moved by one track.
eco-splice-broken: $(ECO_DIR)/scratch_routed.def $(ECO_DIR)/eco_cut.def
	python3 $(STAGES_DIR)/eco_def.py shift --def $(ECO_DIR)/eco_cut.def --changed $(ECO_DIR)/eco_changed_nets.txt \
	  --out $(ECO_DIR)/broken/eco_cut.def
	@if $(ECO_SPLICE) --cut-def $(ECO_DIR)/broken/eco_cut.def \
	    --report $(ECO_DIR)/broken/eco_splice.rpt --out $(ECO_DIR)/broken/6_final.def; then \
	  echo "$(ECO_NAME)-splice-broken: the splice passed a moved net"; exit 1; fi
	@grep '^FAULT net .* differs from the base' $(ECO_DIR)/broken/eco_splice.rpt && \
	  echo "$(ECO_NAME)-splice-broken: the splice failed on a moved net, as it must"
	python3 $(STAGES_DIR)/eco_wires.py move --routed $(ECO_DIR)/scratch_routed.def --base $(ECO_BASE_DIR)/6_final.def \
	  --changed $(ECO_DIR)/eco_changed_nets.txt --tech-lef $(TECH_LEF) --out $(ECO_DIR)/broken/scratch_routed.def
	@if python3 $(STAGES_DIR)/eco_wires.py splice --routed $(ECO_DIR)/broken/scratch_routed.def \
	    --base $(ECO_BASE_DIR)/6_final.def --changed $(ECO_DIR)/eco_changed_nets.txt --cuts $(ECO_DIR)/eco_cuts.txt \
	    --tech-lef $(TECH_LEF) --top-layer $(ECO_WIRE_TOP_LAYER) $(addprefix --cell-lef ,$(ECO_CELL_LEFS)) \
	    --cut-def $(ECO_DIR)/eco_cut.def \
	    --report $(ECO_DIR)/broken/eco_splice_kept.rpt --out $(ECO_DIR)/broken/6_final_kept.def; then \
	  echo "$(ECO_NAME)-splice-broken: the splice passed a moved kept segment"; exit 1; fi
	@grep '^FAULT changed net .* is not in place' $(ECO_DIR)/broken/eco_splice_kept.rpt && \
	  echo "$(ECO_NAME)-splice-broken: the splice failed on a moved kept segment, as it must"

endif
