# ECO-1 and ECO-2: the frozen RTL, model and bench of release 1.2, with
# eco/eco1.patch and then eco/eco2.patch applied to copies in build/eco1; and
# ECO-1 alone in build/eco1-only, the sources of the speed grade's die (route
# sg1066-r4), which ECO-2 reaches as a metal-only ECO. The frozen files are
# only read, so make still rebuilds release 1.2 from them unchanged.
# Included by the top Makefile, or run alone: make -f eco/eco.mk eco1-function

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
# ECO-2 is written against ECO-1's copies, so the order matters
ECO1_PATCHES := eco/eco1.patch eco/eco2.patch
ECO1_CONFIG := signoff/etamine_bgs_eco1.toml
ECO1_THREADS ?= 4

ECO1_ONLY_DIR := build/eco1-only
ECO1_ONLY_SRC := $(ECO1_ONLY_DIR)/src
ECO1_ONLY_PATCHES := eco/eco1.patch

.PHONY: eco1-sources eco1-only-sources eco1-bench eco1-function eco1-model eco1-gates eco1-force

# A set of patched sources: $(1) its folder, $(2) its patches in order.
define patched_sources
# the frozen files that the patches change, from their '+++ b/' lines
$(1)_TOUCHED := $$(sort $$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(2)))
$(1)_INPUTS := $(2) eco/eco_design.py design.json $$($(1)_TOUCHED)

# Stage 1, content stamp: rewritten only when an input's content changes, so
# that a checkout, which renews every time stamp, rebuilds nothing. The
# scratch file is the process's own, since makes side by side (make signoff's
# branches) each check the stamp.
$(1)/inputs.sha256: eco1-force
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_INPUTS) > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

# Stage 2, patched copies: fresh copies of the changed frozen files, then the
# patches in order with no fuzz; a hunk that does not apply exactly fails the
# target. A file that a patch creates has no frozen original to copy.
$(1)/src/.applied: $(1)/inputs.sha256
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp --parents $$(wildcard $$($(1)_TOUCHED)) $(1)/src/
	for patch_file in $(2); do \
	  patch -p1 -d $(1)/src --fuzz=0 --forward --batch --no-backup-if-mismatch < $$$$patch_file || exit 1; \
	done
	touch $$@

# Stage 3, design description: design.json (the patched copy, where a patch
# adds a bench run) with the changed files pointing at the copies, the others
# at the frozen originals.
$(1)/design.json: $(1)/src/.applied
	python3 eco/eco_design.py $$(if $$(filter design.json,$$($(1)_TOUCHED)),$(1)/src/design.json,design.json) \
	  $(1)/src $(2) > $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call patched_sources,$(ECO1_DIR),$(ECO1_PATCHES)))
$(eval $(call patched_sources,$(ECO1_ONLY_DIR),$(ECO1_ONLY_PATCHES)))

eco1-sources: $(ECO1_DIR)/design.json
eco1-only-sources: $(ECO1_ONLY_DIR)/design.json

# the patched bench alone, for quick turns
eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(ECO1_DIR)/signoff-bench -j $(ECO1_THREADS)

# the function group of sign-off on the patched design
eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO1_DIR)/signoff-function -j $(ECO1_THREADS)

# Reference model: the model tests of release 1.2 on the patched model, then
# ECO-1's own. The patched model reads commit_done in the order run's read of
# IRQ_STATUS, so the two tests that compare regenerated vectors with the
# frozen ones give way to ECO-1's comparison, which allows that bit alone
# (the bench adds it to the frozen vectors). The tests find the model and
# the vectors beside them, so they run from a copy of both (2.3 MB).
ECO1_MODEL := $(ECO1_DIR)/model-check
eco1-model: eco1-sources
	rm -rf $(ECO1_MODEL)
	mkdir -p $(ECO1_MODEL)/tests
	cp -r model $(ECO1_MODEL)/
	cp $(ECO1_SRC)/model/*.py $(ECO1_MODEL)/model/
	cp tests/test_model.py $(ECO1_MODEL)/tests/
	cp -r tests/cases $(ECO1_MODEL)/tests/
	cd $(ECO1_MODEL) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py \
	  --deselect tests/test_model.py::test_committed_vectors_match_the_model \
	  --deselect tests/test_model.py::test_check_fails_on_a_changed_vector
	ECO1_MODEL_DIR=$(ECO1_MODEL)/model ECO1_CASES=tests/cases \
	  python3 -m pytest -q -p no:cacheprovider eco/test_eco1_model.py

# ECO-2's model test: the patched model and generator on the closing cases
# (tests/cases/closing_*), from a copy of the model with the patched files
ECO2_MODEL := $(ECO1_DIR)/model-eco2
.PHONY: eco2-model
eco2-model: eco1-sources
	rm -rf $(ECO2_MODEL)
	mkdir -p $(ECO2_MODEL)
	cp -r model $(ECO2_MODEL)/
	cp $(ECO1_SRC)/model/*.py $(ECO2_MODEL)/model/
	ECO2_MODEL_DIR=$(ECO2_MODEL)/model ECO2_CASES=tests/cases \
	  python3 -m pytest -q -p no:cacheprovider eco/test_eco2_model.py

# Size: generic synthesis (yosys, no kit cells) of the host register unit,
# base and patched, for the flops and cells that ECO-1 adds; the flow's own
# synthesis in build/synth is not touched.
ECO1_GATES := $(ECO1_DIR)/gates
eco1-gates: eco1-sources
	mkdir -p $(ECO1_GATES)
	yosys -q -p "read_slang --ignore-assertions rtl/etamine_pkg.sv rtl/regs_host.sv --top regs_host; \
	  synth -top regs_host -flatten; tee -q -o $(ECO1_GATES)/base.stat stat"
	yosys -q -p "read_slang --ignore-assertions rtl/etamine_pkg.sv $(ECO1_SRC)/rtl/regs_host.sv --top regs_host; \
	  synth -top regs_host -flatten; tee -q -o $(ECO1_GATES)/eco1.stat stat"
	grep -E ' cells$$|DFF' $(ECO1_GATES)/base.stat $(ECO1_GATES)/eco1.stat
