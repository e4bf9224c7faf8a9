# ----------------------------------------------------------------------------
# Makefile -- build, test and sign-off entry points of bsd_slice
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/bsd_slice.toml
BEAM_WIDTH  ?= 6
CORES       ?= 8

.PHONY: all help views lint model cases model-test review-cases bench ci-signoff early check-floorplan \
        ci signoff bump-sources clean

all: place

help:
	@echo "targets: lint model cases model-test bench synth floorplan place_gp place"
	@echo "         cts grt route final check-floorplan early bump-sources checks ci signoff"

# ----------------------------------------------------------------------------
# RTL and reference model
# ----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The macros come from the kit's models, and the clock gate and buffer cells
# from the unit benches' models.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --top-module bsd_slice \
	    -Imodels -y $(FLOW_HOME)/platforms/asap7/verilog -y tests/unit tests/unit/lint.vlt $(RTL_FILES)

cases:
	python3 model/gen_cases.py --beam $(BEAM_WIDTH) --out tests/cases
	python3 model/gen_review_cases.py

# The forced-commit review cases on the RTL with assertions and the commit
# monitor
REVIEW_CASES := review_frame_end_release:node_pressure review_cut_label_stall:backpressure \
                review_final_emission:node_pressure review_split_prefix:node_pressure

review-cases:
	@status=0; \
	for entry in $(REVIEW_CASES); do \
	  tests/run_case.sh $${entry%%:*} $${entry##*:} | tail -n 1 || status=1; \
	done; \
	exit $$status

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/pictures.mk

early: place_gp views
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Whole runs
# ----------------------------------------------------------------------------

# The sign-off checks on the sources and the flow run side by side (make -j).
ci: ci-signoff model-test check-floorplan early

# The whole sign-off, then the project's own checks on the final netlist and
# layout, which run whatever the command's verdict was.
signoff: final views
	@status=0; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/bsd_slice || status=1; \
	$(MAKE) --no-print-directory checks FINAL_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -j3 handoff || status=1; \
	exit $$status

# Bump array offset and the supply feed points that sign-off reads. The
# output is committed, so this runs only when the power grid changes.
bump-sources: place
	@mkdir -p $(BUILD)/bumps
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUMP_ODB=$(FLOW_RESULTS)/3_place.odb \
	BUMP_WORK=$(BUILD)/bumps/work BUMP_OUT=signoff/bsd_slice_power.toml \
	BUMP_REPORT=$(BUILD)/bumps/offsets.txt \
	    openroad -no_init -threads 4 -exit scripts/bump_sources.tcl > $(BUILD)/bumps/bump_sources.log
	@grep FLW-0954 $(BUILD)/bumps/bump_sources.log

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
