# Measurements of the targets that sign-off does not judge, on the layout's databases.
# From the repository root: make measure|measure-clocks|measure-wirecap|measure-stage-slack|measure-ir-map|measure-scan-enable

MEASURE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MEASURE_TARGETS := measure-clocks measure-wirecap measure-stage-slack measure-ir-map measure-scan-enable

ifndef MEASURE_INNER

# The measurements run in a make of their own, with the route stages' variables
# (views, corners, margins), as flow/route.mk does.
.PHONY: measure $(MEASURE_TARGETS)
$(MEASURE_TARGETS):
	+$(MAKE) --no-print-directory -f $(MEASURE_MK) MEASURE_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 $@

# All four run, and the target fails after them, when one misses.
measure:
	+$(MAKE) --no-print-directory -k -f $(MEASURE_MK) MEASURE_INNER=1 ROUTE_INNER=1 LAYOUT_INNER=1 $@

else

include $(dir $(MEASURE_MK))../route.mk

MEASURE_SCRIPTS = $(LAYOUT_ROOT)/flow/measure
export MEASURE_DIR = $(LAYOUT_ROOT)/build/measure
export MEASURE_PNR = $(PNR)
# OpenRCX runs in OpenROAD, which reads the layout as DEF.
export MEASURE_OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
# Sign-off's parasitics and IR are read from here when newer than the final DEF.
export MEASURE_SIGNOFF_DIR ?= $(LAYOUT_ROOT)/build/signoff/etamine_bgs

.PHONY: measure $(MEASURE_TARGETS)

# Each script runs one router session at a time: with -j 2 at most two run.
measure: measure-clocks measure-wirecap measure-stage-slack measure-ir-map

measure-clocks:
	cd $(MEASURE_SCRIPTS) && python3 clocks.py

measure-wirecap:
	cd $(MEASURE_SCRIPTS) && python3 wirecap.py

measure-stage-slack:
	cd $(MEASURE_SCRIPTS) && python3 stage_slack.py

measure-ir-map:
	cd $(MEASURE_SCRIPTS) && python3 ir_map.py

# The scan-enable study (runs/scan-enable-study.rst), after measure-wirecap;
# not part of make measure.
measure-scan-enable:
	cd $(MEASURE_SCRIPTS) && python3 scan_enable/study.py

endif
