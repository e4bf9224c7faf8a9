# ----------------------------------------------------------------------------
# Makefile -- build, test and sign-off entry points of bsd_slice
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/bsd_slice.toml
BEAM_WIDTH  ?= 8
CORES       ?= 8

.PHONY: all help views lint model cases model-test bench ci-signoff early check-floorplan \
        ci signoff clean

all: place

help:
	@echo "targets: lint model cases model-test bench synth floorplan place_gp place"
	@echo "         check-floorplan early ci signoff"

# ----------------------------------------------------------------------------
# RTL and reference model
# ----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module bsd_slice \
	    -Imodels $(RTL_FILES)

cases:
	python3 model/gen_cases.py --beam $(BEAM_WIDTH) --out tests/cases

model-test:
	python3 -m pytest -q model

model:
	$(MAKE) -f formal/model.mk model

# ----------------------------------------------------------------------------
# Sign-off checks on the sources
# ----------------------------------------------------------------------------

views:
	python3 scripts/strip_macro_power.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-signoff: views
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

-include flow/flow.mk

early: place_gp views
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Whole runs
# ----------------------------------------------------------------------------

# The sign-off checks on the sources and the flow run side by side (make -j).
ci: ci-signoff model-test check-floorplan early

signoff: views
	signoff run $(CONFIG) --out $(BUILD)/signoff/bsd_slice

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
