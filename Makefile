# Etamine-BGS: build, flow and checks.
# Tool commands come from tools/tools.mk; stages from flow/*.mk.

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
N_COMP ?= 2
THREADS ?= 4

-include tools/tools.mk
-include flow/synth.mk
-include flow/layout.mk

.PHONY: all test test-model bench signoff-ci vectors help

all: synth

-include tests/scan/scan.mk

help:
	@echo "make test      CI: model tests, bench, early sign-off, flow through global placement, equivalence"
	@echo "make synth     synthesis into $(BUILD)/synth"
	@echo "make vectors   regenerate tests/cases from the reference model"

# reference model
test-model:
	python3 -m pytest -q tests

vectors:
	python3 model/gen_vectors.py

# bench, coverage and mutants under the sign-off command
bench:
	signoff run signoff/etamine_bgs.toml --only lock,design,bench --out $(BUILD)/signoff-bench

test: test-model bench
