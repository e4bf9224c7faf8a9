# ----------------------------------------------------------------------------
# Makefile -- unit benches of the infrastructure blocks
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT    := $(ROOT)/tests/unit
RTL     := $(ROOT)/rtl
BUILD   := $(ROOT)/build/unit_infra
KIT     := $(FLOW_HOME)/platforms/asap7/verilog
THREADS := 4

# The kit's fakeram models carry specify blocks, which Verilator ignores.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
                   --build-jobs $(THREADS) --x-assign unique --x-initial unique
LINT_FLAGS      := --lint-only -Wall --timing -Wno-SPECIFYIGN $(UNIT)/lint.vlt

# Every register without a reset, and every memory word, starts at random.
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

BENCHES := tb_basic tb_cdc_word tb_collar tb_tap tb_mbist tb_apb

.PHONY: all lint run $(BENCHES)

all: lint run

# ============================================================================
# Memory models
# ============================================================================

# The kit's fakeram models OR each write into the old word, which no March test
# survives. The copies write the word as the macro does.
FAKERAMS := fakeram7_256x34 fakeram7_64x21 fakeram_256x128 fakeram_32x46

MODELS := $(patsubst %,$(BUILD)/models/%.v,$(FAKERAMS))

$(BUILD)/models/%.v: $(KIT)/%.v
	mkdir -p $(dir $@)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# ============================================================================
# Sources per bench
# ============================================================================

CELLS  := $(UNIT)/ICGx1_ASAP7_75t_L.sv $(UNIT)/BUFx2_ASAP7_75t_L.sv
MEMORY := $(RTL)/bsd_mbist_collar.sv $(RTL)/bsd_mem_trie.sv $(RTL)/bsd_mem_tag.sv \
          $(RTL)/bsd_mem_data.sv $(RTL)/bsd_mem_heap.sv $(RTL)/bsd_mem_finished.sv \
          $(ROOT)/models/fakeregfile_64x64.sv

SOURCES_tb_basic    := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_clock_gate.sv $(CELLS)
SOURCES_tb_cdc_word := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_cdc_word.sv
SOURCES_tb_collar   := $(MEMORY) $(MODELS)
SOURCES_tb_tap      := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_cdc_word.sv $(RTL)/bsd_tap.sv \
                       $(RTL)/bsd_mbist.sv $(CELLS)
SOURCES_tb_mbist    := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_cdc_word.sv $(RTL)/bsd_tap.sv \
                       $(RTL)/bsd_mbist.sv $(MEMORY) $(MODELS) $(CELLS)
SOURCES_tb_apb      := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_cdc_word.sv $(RTL)/bsd_apb.sv

PLUSARGS_tb_basic    := +run=basic
PLUSARGS_tb_cdc_word := +seed=1+fast=0 +seed=2+fast=1 +seed=3+fast=0+source_period=3100+destination_period=2900
PLUSARGS_tb_collar   := +run=collar
PLUSARGS_tb_tap      := +run=tap
PLUSARGS_tb_mbist    := +fault=none +fault=1 +fault=5 +fault=8 +fault=last
PLUSARGS_tb_apb      := +seed=1 +seed=2

# ============================================================================
# Build and run
# ============================================================================

define BENCH_RULES
$(BUILD)/$(1)/V$(1): $(UNIT)/$(1).sv $$(SOURCES_$(1)) $(UNIT)/tap_tasks.svh
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) -I$(UNIT) --top-module $(1) --Mdir $(BUILD)/$(1) \
	  -o V$(1) $(UNIT)/$(1).sv $$(SOURCES_$(1)) > $(BUILD)/$(1).build.log 2>&1 \
	  || (tail -40 $(BUILD)/$(1).build.log; false)

$(1): $(BUILD)/$(1)/V$(1)
	@for run in $$(PLUSARGS_$(1)); do \
	  log=$(BUILD)/$(1).$$$$(echo $$$$run | tr -d '+' | tr '=' '_').log; \
	  args=$$$$(echo $$$$run | sed 's/+/ +/g'); \
	  (cd $(ROOT) && timeout 120 $(BUILD)/$(1)/V$(1) $$$$args $(RANDOM_START)) > $$$$log 2>&1; \
	  if [ "$$$$(grep -v '^- ' $$$$log | grep -v '^\s*$$$$' | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|ERROR' $$$$log; then \
	    echo "PASS $(1) $$$$args"; \
	  else \
	    echo "FAIL $(1) $$$$args (see $$$$log)"; tail -20 $$$$log; exit 1; \
	  fi; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call BENCH_RULES,$(bench))))

run: $(BENCHES)

# ============================================================================
# Lint of each block on its own
# ============================================================================

LINT_TOPS := bsd_sync bsd_reset_sync bsd_clock_gate bsd_cdc_word bsd_mbist_collar \
             bsd_mem_trie bsd_mem_tag bsd_mem_data bsd_mem_heap bsd_mem_finished \
             bsd_mbist bsd_tap bsd_apb fakeregfile_64x64

LINT_SOURCES := $(RTL)/bsd_sync.sv $(RTL)/bsd_reset_sync.sv $(RTL)/bsd_clock_gate.sv \
                $(RTL)/bsd_cdc_word.sv $(RTL)/bsd_mbist.sv $(RTL)/bsd_tap.sv $(RTL)/bsd_apb.sv \
                $(MEMORY) $(CELLS) $(patsubst %,$(KIT)/%.v,$(FAKERAMS))

lint:
	@for top in $(LINT_TOPS); do \
	  verilator $(LINT_FLAGS) --top-module $$top $(LINT_SOURCES) \
	    || { echo "LINT FAIL $$top"; exit 1; }; \
	  echo "LINT PASS $$top"; \
	done
	@verilator $(LINT_FLAGS) --top-module bsd_mbist_collar -GTWO_PORT=1 $(RTL)/bsd_mbist_collar.sv \
	  && echo "LINT PASS bsd_mbist_collar TWO_PORT=1"
