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

# Synthesis settings that a grade names (flow/grades/*.mk, GRADE_SYNTH_EFFORT), as gatesyn's options,
# words for $(SYNTH). Effort: one of SYNTH_EFFORTS (synthesize -effort); empty keeps gatesyn's
# default (medium) and adds no word.
# Call: $(SYNTH) ... $(call SYNTH_EFFORT_SETTING,EFFORT)
SYNTH_EFFORTS := low medium high max
SYNTH_EFFORT_SETTING = $(if $(1),$(if $(filter-out $(SYNTH_EFFORTS),$(1)),$(error synthesis effort '$(1)': not one of $(SYNTH_EFFORTS)),SYNTH_GATESYN_ARGS="-effort $(1)"))

# Mapping of a small module onto allowed cells: gatesyn by flags, every other cell of the Liberty
# files barred (tools/synth_map.sh). Call: $(SYNTH_MAP) TOP OUT.v SOURCE.v BARRED.txt LIBERTY...
SYNTH_MAP = $(TOOLS_DIR)/synth_map.sh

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
# Names: no file outside tools/ names a tool, case aside, as a whole word (letters and digits on
# neither side, so SYNTH_GATESYN_ARGS and gatesyn's count), but at the lines of TOOL_NAMES_EXEMPT;
# each line that does is printed as FILE:LINE: TEXT. The files are git's tracked ones (git ls-files)
# in a checkout, every file of the folder elsewhere.
# Both run; the goal fails if either does. The default goal of the including makefile is kept:
# this is the first rule in most of them.
# Call: make tools-check; make tools-check-broken (the names check seen to fail on a planted file)
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
TOOLS_ROOT := $(abspath $(TOOLS_DIR)/..)

# Exemptions: extended regular expressions on FILE:LINE, one word each.
# views/: the generated views' first lines, the tool's own header (generated-by: laypnr ...).
TOOL_NAMES_EXEMPT := views/[^:]*:1
tools_space := $(subst ,, )
TOOL_NAMES_PATTERN = (^|[^[:alnum:]])($(subst $(tools_space),|,$(strip $(TOOL_COMMANDS))))([^[:alnum:]]|$$)
TOOL_NAMES_EXEMPT_PATTERN = ^($(subst $(tools_space),|,$(strip $(TOOL_NAMES_EXEMPT)))):

# The names check of folder $(1): exit 0 when no line outside tools/ names a tool, 1 when one does,
# 2 when it cannot read the folder.
define tool_names_check
cd $(1) || exit 2; \
if [ "$$(git rev-parse --show-toplevel 2>/dev/null)" = "$$(pwd -P)" ]; then index=; files="tracked files"; \
else index=--no-index; files="every file, no checkout"; fi; \
found=$$(git --no-pager grep $$index -nIiE -e '$(TOOL_NAMES_PATTERN)' -- . ':(exclude)tools/'); status=$$?; \
[ $$status -le 1 ] || { echo "tools-check: names: git grep failed ($$status) in $(1)" >&2; exit 2; }; \
hits=$$(printf '%s\n' "$$found" | grep -vE '$(TOOL_NAMES_EXEMPT_PATTERN)' | grep -v '^$$' | sed -E 's/^([^:]*:[0-9]+):/\1: /'); \
if [ -n "$$hits" ]; then printf '%s\n' "$$hits"; \
  echo "tools-check: lines outside tools/ that name a tool ($(TOOL_COMMANDS)): $$(printf '%s\n' "$$hits" | wc -l)" >&2; exit 1; fi; \
echo "tools-check: no line outside tools/ names a tool ($$files in $(1); exempt: $(TOOL_NAMES_EXEMPT))"
endef

.PHONY: tools-check tools-check-broken
tools-check:
	@status=0; missing=; for tool in $(TOOL_COMMANDS); do \
	  if found=$$(command -v $$tool); then echo "tool $$tool: $$found"; \
	  else echo "tool $$tool: missing"; missing="$$missing $$tool"; fi; \
	done; \
	[ -z "$$missing" ] || { echo "tools-check: not on PATH:$$missing" >&2; status=1; }; \
	( $(call tool_names_check,$(TOOLS_ROOT)) ) || status=1; \
	exit $$status

# The names check on a scratch folder (not a checkout): a tool file, a view's header, words that
# only begin with a tool's name; it must pass, then fail with exactly the planted file's line.
TOOL_NAMES_SCRATCH = $(TOOLS_ROOT)/build/tools-check-broken
tools-check-broken:
	@rm -rf $(TOOL_NAMES_SCRATCH); mkdir -p $(TOOL_NAMES_SCRATCH)/tools $(TOOL_NAMES_SCRATCH)/views $(TOOL_NAMES_SCRATCH)/flow; \
	echo 'SIM = poppy sim' > $(TOOL_NAMES_SCRATCH)/tools/tools.mk; \
	printf '# generated-by: laypnr 0.25.0\nVERSION 5.8 ;\n' > $(TOOL_NAMES_SCRATCH)/views/block.lef; \
	printf 'the equivalence checker\neqchecker poppyseed gatesynth\n' > $(TOOL_NAMES_SCRATCH)/flow/clean.mk; \
	( $(call tool_names_check,$(TOOL_NAMES_SCRATCH)) ) || { echo "tools-check-broken: the check failed on the clean scratch folder" >&2; exit 1; }; \
	printf 'stage = 1\nSYNTH_GATESYN_ARGS = -effort high\n' > $(TOOL_NAMES_SCRATCH)/flow/planted.mk; \
	out=$$( $(call tool_names_check,$(TOOL_NAMES_SCRATCH)) ); status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] || { echo "tools-check-broken: the check exited $$status on the planted file, not 1" >&2; exit 1; }; \
	[ "$$out" = "flow/planted.mk:2: SYNTH_GATESYN_ARGS = -effort high" ] || \
	  { echo "tools-check-broken: the check did not print exactly the planted line" >&2; exit 1; }; \
	echo "tools-check-broken: the check failed on the planted file, as it must"

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
