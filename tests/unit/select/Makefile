# ----------------------------------------------------------------------------
# Makefile -- selector and ingress unit testbench and synthesis
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE    := $(ROOT)/tests/unit/select
BUILD   := $(ROOT)/build/unit_select
WIDTHS  := 6 8 12
SEEDS   := 1 2 3
STEPS   := 40
THREADS := 4

RTL     := $(ROOT)/rtl/bsd_clock_gate.sv \
           $(ROOT)/rtl/bsd_ingress.sv \
           $(ROOT)/rtl/bsd_select.sv
BENCH   := $(HERE)/ICGx1_ASAP7_75t_L.sv \
           $(HERE)/bsd_select_tb.sv

.PHONY: all sim synth clean

all: sim synth

# ----------------------------------------------------------------------------
# Testbench, one model per beam width
# ----------------------------------------------------------------------------

SIMS := $(foreach width,$(WIDTHS),$(BUILD)/sim_$(width)/Vbsd_select_tb)

$(BUILD)/sim_%/Vbsd_select_tb: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint \
	    --top-module bsd_select_tb -GBEAM_WIDTH=$* \
	    --Mdir $(BUILD)/sim_$* -o Vbsd_select_tb $(BENCH) $(RTL) \
	    > $(BUILD)/verilate_$*.log 2>&1

sim: $(SIMS)
	@set -e; for width in $(WIDTHS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/sim_$${width}_seed$${seed}.log; \
	    $(BUILD)/sim_$${width}/Vbsd_select_tb +verilator+quiet +seed=$$seed +steps=$(STEPS) \
	      > $$log 2>&1 || true; \
	    grep -h '^select unit' $$log; \
	    grep '^BENCH' $$log | tail -n 1; \
	    ! grep -q '^BENCH FAIL' $$log; \
	    grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS$$'; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Synthesis and timing estimates
# ----------------------------------------------------------------------------

# The ingress has no width-dependent logic, so it is built once.
UNITS := $(foreach width,$(WIDTHS),bsd_select:$(width)) bsd_ingress:8

synth:
	@set -e; for unit in $(UNITS); do \
	  top=$${unit%:*}; width=$${unit#*:}; out=$(BUILD)/synth_$${top}_$${width}; \
	  mkdir -p $$out; \
	  ROOT=$(ROOT) TOP=$$top BEAM_WIDTH=$$width OUT=$$out \
	    yosys -q -c $(HERE)/synth.tcl > $$out/yosys.log 2>&1; \
	  OUT=$$out TOP=$$top \
	    openroad -no_init -no_splash -threads $(THREADS) -exit $(HERE)/place_timing.tcl \
	    > $$out/place.log 2>&1; \
	  grep -h '^RESULT' $$out/yosys.log $$out/place.log | sed "s/^/$$top B=$$width /"; \
	done

clean:
	rm -rf $(BUILD)
