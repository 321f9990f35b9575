# Etamine-BGS: OpenROAD-flow-scripts variables for synthesis

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = etamine_bgs
export DESIGN_NICKNAME = etamine_bgs
export PLATFORM = asap7

# sources
# The RTL list is design.json's, so synthesis and sign-off read the same files.
N_COMP ?= 2
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export VERILOG_TOP_PARAMS = N_COMP $(N_COMP)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# library
# The slow corner for synthesis; the platform's default is the fast one.
export CORNER = WC
# The first flavour gives ties, port buffers, taps and fill; synthesis picks each other cell
# among all three by timing.
export ASAP7_USE_VT = LVT RVT SLVT

# Don't-use: the one list of the flow, for synthesis and every layout stage.
# The platform assigns its own list after this file, so this one is an override.
# Removed from the platform's list: ICG*, which clock gating needs.
# Added: DFFHQx4 and DFFLQx4, which have Q where their scan twins SDFH and SDFL
# have only QN; the asynchronous-reset flop, which no scan flop replaces; latches.
# SDF* stays barred here because the scan flops are swapped in after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# structure
# Flat: instance names keep their path with a dot, as the floorplan queries them.
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096

# clock gating
export SYNTH_CLOCK_GATING = 1
export SYNTH_CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE_MIN_BITS = 4

# Yosys settings from the asap7 notes (slow adders otherwise); the present
# synthesis tool reads neither, see tools/README.rst.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Fixed thread count, so that run times compare.
export NUM_CORES = 4
