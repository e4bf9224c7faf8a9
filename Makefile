# ----------------------------------------------------------------------------
# Makefile -- build, test and sign-off entry points of bsd_slice
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/bsd_slice.toml
BEAM_WIDTH  ?= 6
CORES       ?= 8

.PHONY: all help views lint model mutant-proofs cases model-test review-cases reset-rules bench ci-signoff early check-floorplan \
        ci signoff bump-sweep bump-sources clean

all: place

help:
	@echo "targets: lint model cases model-test reset-rules bench synth floorplan place_gp place"
	@echo "         cts grt route final check-floorplan early bump-sweep bump-sources checks ci signoff"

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
	  result=$$(tests/run_case.sh $${entry%%:*} $${entry##*:} | tail -n 1); \
	  echo "$$result"; \
	  case "$$result" in "CASE PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The reset and MBIST rules alone at BEAM_WIDTH (make reset-rules
# BEAM_WIDTH=12). The bench runs them after the cases of reset_apb,
# reset_core, apb_tap and mbist, at the width of the RTL.
RESET_RULES := apb_ready start_arming status_copy tap_update mbist_drain

reset-rules:
	@status=0; \
	for procedure in $(RESET_RULES); do \
	  result=$$(BEAM_WIDTH=$(BEAM_WIDTH) tests/run_case.sh - $$procedure | tail -n 1); \
	  echo "$$result"; \
	  case "$$result" in "CASE PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

model-test:
	python3 -m pytest -q model

model:
	$(MAKE) -f formal/model.mk model

mutant-proofs:
	$(MAKE) -f formal/mutants.mk mutant-proofs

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

# Bump array offsets and the supply feed points that sign-off reads. Both
# outputs are committed, so these run only when the power grid changes.
# BUMP_ODB picks the database, for example BUMP_STAGE=final
# BUMP_ODB=$(FLOW_RESULTS)/6_final.odb for the routed one, and BUMP_RUN
# names its run in the table.
BUMP_STAGE ?= place
BUMP_ODB   ?= $(FLOW_RESULTS)/3_place.odb
BUMP_WORK  ?= $(BUILD)/bumps
BUMP_TABLE ?= doc/tables/ir_offsets.rst
BUMP_OUT   ?= signoff/bsd_slice_power.toml
BUMP_RUN   ?=
BUMP_PARTS := VDD_0 VDD_1 VSS_0 VSS_1

# Each rail's 242 offsets are split over two single-thread sessions. A
# session spends about 3 min on the database, the grid and the power before
# its first offset and 25 to 30 s on each offset after that, so the sweep
# takes about an hour.
bump-sweep: $(BUMP_STAGE)
	@mkdir -p $(BUMP_WORK)/sweep
	@rm -f $(BUMP_WORK)/sweep/*.txt
	@status=0; pids=""; \
	for part in $(BUMP_PARTS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUMP_ODB=$(BUMP_ODB) \
	  BUMP_NET=$${part%_*} BUMP_PART=$${part#*_}/2 BUMP_WORK=$(BUMP_WORK)/sweep/$$part \
	  BUMP_RESULTS=$(BUMP_WORK)/sweep/$$part.txt \
	      openroad -no_init -threads 1 -exit scripts/bump_sweep.tcl > $(BUMP_WORK)/sweep/$$part.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(BUMP_PARTS); do \
	  [ -f $(BUMP_WORK)/sweep/$$part.txt ] || { echo "bump sweep $$part failed, see $(BUMP_WORK)/sweep/$$part.log"; status=1; }; \
	done; \
	exit $$status
	python3 scripts/bump_table.py --out $(BUMP_TABLE) --kept $(BUMP_WORK)/sweep/kept.txt \
	    $(if $(BUMP_RUN),--run $(BUMP_RUN)) $(patsubst %,$(BUMP_WORK)/sweep/%.txt,$(BUMP_PARTS))

# The feed points are those of the sweep's worst offset.
bump-sources: bump-sweep
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUMP_ODB=$(BUMP_ODB) \
	BUMP_KEPT="$$(cat $(BUMP_WORK)/sweep/kept.txt)" BUMP_WORK=$(BUMP_WORK)/work BUMP_OUT=$(BUMP_OUT) \
	    openroad -no_init -threads 4 -exit scripts/bump_sources.tcl > $(BUMP_WORK)/bump_sources.log
	@grep FLW-0954 $(BUMP_WORK)/bump_sources.log

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
