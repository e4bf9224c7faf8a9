# ----------------------------------------------------------------------------
# Makefile -- build and run the cache unit bench
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD     := $(ROOT)/build/unit_cache
BENCH     := $(ROOT)/tests/unit/cache
THREADS   := 4

SOURCES   := $(ROOT)/rtl/bsd_cache.sv \
             $(BENCH)/bsd_clock_gate.sv \
             $(BENCH)/bsd_mem_tag.sv \
             $(BENCH)/bsd_mem_data.sv \
             $(BENCH)/cache_tb.sv

.PHONY: run
run: $(BUILD)/cache_tb
	cd $(ROOT) && $(BUILD)/cache_tb > $(BUILD)/cache_tb.log; status=$$?; cat $(BUILD)/cache_tb.log; exit $$status
	grep -qx "BENCH PASS" $(BUILD)/cache_tb.log
	! grep -q "BENCH FAIL" $(BUILD)/cache_tb.log

$(BUILD)/cache_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module cache_tb \
	  --Mdir $(BUILD)/obj -o $(BUILD)/cache_tb $(SOURCES)
