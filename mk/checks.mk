# ----------------------------------------------------------------------------
# checks.mk -- project checks of the final netlist and layout
# ----------------------------------------------------------------------------

CHECKS_ROOT   := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))
CHECKS_WORK   := $(CHECKS_ROOT)/build/checks

FINAL_ODB     ?= $(CHECKS_ROOT)/build/flow/results/asap7/bsd_slice/base/6_final.odb
FINAL_CHAINS  ?= $(dir $(FINAL_ODB))scan_chains.json
FINAL_SPEF    ?= $(wildcard $(basename $(FINAL_ODB)).spef)

CHECK_THREADS ?= 4

.PHONY: checks checks-selftest scan-shift mbist-sim mbist-sim-selftest reset-x layout-figures
.PHONY: clock-report clock-report-selftest scan-enable

# ============================================================================
# Commands
# ============================================================================

SCAN_SHIFT     = python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(FINAL_ODB) \
                 --chains $(FINAL_CHAINS) --jobs $(CHECK_THREADS)
MBIST_SIM      = python3 $(CHECKS_ROOT)/scripts/mbist_sim.py --odb $(FINAL_ODB)
RESET_X        = python3 $(CHECKS_ROOT)/scripts/reset_x_sim.py --odb $(FINAL_ODB)
LAYOUT_FIGURES = FIGURES_ODB=$(1) FIGURES_CHAINS=$(FINAL_CHAINS) FIGURES_SPEF=$(FINAL_SPEF) \
                 FIGURES_SYNTH_ODB=$(dir $(FINAL_ODB))1_synth.odb \
                 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
                 $(CHECKS_ROOT)/scripts/layout_figures.tcl

# Clock figures at the three corners from the SPEF beside the database. The
# script's other settings are cleared, so that an estimate, a single corner
# or another SPEF set in the environment never stands in for them.
CLOCK_REPORT_DIR ?= $(CHECKS_WORK)/clock_report
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
FLOW_HOME        ?= /opt/orfs/flow
CLOCK_REPORT     = $(call CLOCK_LIBRARIES,$(CLOCK_REPORT_DIR)) && \
                   env -u CLOCK_ESTIMATE -u CLOCK_CORNER -u CLOCK_SPEF -u CLOCK_SDC CLOCK_CORNERS="SS TT FF" \
                   CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_LIBRARIES=$(CLOCK_REPORT_DIR)/libraries.txt \
                   CLOCK_TABLE=$(CLOCK_REPORT_DIR)/clock_report.txt CLOCK_THREADS=$(CHECK_THREADS) \
                   openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/clock_report.tcl

# CLOCK_LIBRARIES DIR: the Liberty lists that ORFS gives for the design's
# config, in DIR/libraries.txt
CLOCK_LIBRARIES = mkdir -p $(1)/orfs && \
                  $(MAKE) -j1 --no-print-directory -C $(1)/orfs -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk WORK_HOME=$(1)/orfs \
                    print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
                    print-ADDITIONAL_LIBS > $(1)/libraries.txt

# scan_en from its port to every scan flop and clock gate at SS, TT and FF,
# timed in shift mode on the SPEF beside the database
SCAN_ENABLE_DIR ?= $(CHECKS_WORK)/scan_enable
SCAN_ENABLE     = $(call CLOCK_LIBRARIES,$(SCAN_ENABLE_DIR)) && \
                  env -u SCAN_EN_CORNER -u SCAN_EN_SPEF -u SCAN_EN_SDC SCAN_EN_CORNERS="SS TT FF" \
                  SCAN_EN_ODB=$(FINAL_ODB) SCAN_EN_LIBRARIES=$(SCAN_ENABLE_DIR)/libraries.txt \
                  SCAN_EN_TABLE=$(SCAN_ENABLE_DIR)/scan_enable.txt SCAN_EN_THREADS=$(CHECK_THREADS) \
                  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/scan_enable.tcl

# check_run NAME, COMMAND: runs COMMAND with its log in NAME.log and writes
# the verdict, the time taken and the log's last line to NAME.result
check_run = mkdir -p $(CHECKS_WORK); \
            start=$$(date +%s); \
            ( $(2) ) > $(CHECKS_WORK)/$(1).log 2>&1; \
            status=$$?; \
            echo "$(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s," \
                 "$$(tail -n 1 $(CHECKS_WORK)/$(1).log)" | tee $(CHECKS_WORK)/$(1).result; \
            [ $$status -eq 0 ]

# ============================================================================
# Checks
# ============================================================================

scan-shift:
	@$(call check_run,scan-shift,$(SCAN_SHIFT) --work $(CHECKS_WORK)/scan_shift)

mbist-sim:
	@$(call check_run,mbist-sim,$(MBIST_SIM) --work $(CHECKS_WORK)/mbist)

reset-x:
	@$(call check_run,reset-x,$(RESET_X) --work $(CHECKS_WORK)/reset_x)

layout-figures:
	@$(call check_run,layout-figures,$(call LAYOUT_FIGURES,$(FINAL_ODB)))

# One after another, every check runs even when an earlier one fails.
checks:
	@failed=0; \
	{ $(call check_run,scan-shift,$(SCAN_SHIFT) --work $(CHECKS_WORK)/scan_shift); } || failed=1; \
	{ $(call check_run,mbist-sim,$(MBIST_SIM) --work $(CHECKS_WORK)/mbist); } || failed=1; \
	{ $(call check_run,reset-x,$(RESET_X) --work $(CHECKS_WORK)/reset_x); } || failed=1; \
	{ $(call check_run,layout-figures,$(call LAYOUT_FIGURES,$(FINAL_ODB))); } || failed=1; \
	{ $(call check_run,clock-report,$(CLOCK_REPORT)); } || failed=1; \
	{ $(call check_run,scan-enable,$(SCAN_ENABLE)); } || failed=1; \
	exit $$failed

# ============================================================================
# Self-tests
# ============================================================================

CHECKS_SELFTEST := $(CHECKS_WORK)/selftest

# The MBIST sequence must pass on the netlist and fail on a copy whose stuck
# macro and the next one drive each other's mismatch bit.
mbist-sim-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	@$(call check_run,selftest-mbist-sim,$(MBIST_SIM) --self-test --work $(CHECKS_SELFTEST)/mbist)

# The layout figures must fail a copy of the database with u_trie_mem1
# turned from MY to R0, an M7 wire laid across the core through every band
# and every other LVT cell swapped for its SLVT twin, and pass those three
# figures on the database itself.
checks-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	@failed=0; \
	{ $(call check_run,selftest-scan-shift,$(SCAN_SHIFT) --self-test --work $(CHECKS_SELFTEST)/scan_shift); } || failed=1; \
	{ $(call check_run,selftest-mbist-sim,$(MBIST_SIM) --self-test --work $(CHECKS_SELFTEST)/mbist); } || failed=1; \
	{ $(call check_run,selftest-reset-x,$(RESET_X) --self-test --work $(CHECKS_SELFTEST)/reset_x); } || failed=1; \
	{ $(call check_run,selftest-layout-damage, \
	    printf '%s\n' \
	      'read_db $(FINAL_ODB)' \
	      'set block [ord::get_db_block]' \
	      'set inst [$$block findInst u_trie_mem1.u_macro]' \
	      '$$inst setPlacementStatus PLACED' \
	      '$$inst setOrient R0' \
	      '$$inst setPlacementStatus LOCKED' \
	      'set m7 [[[ord::get_db] getTech] findLayer M7]' \
	      'set core [$$block getCoreArea]' \
	      'set y [expr {([$$core yMin] + [$$core yMax]) / 2}]' \
	      'set wire [odb::dbWire_create [odb::dbNet_create $$block selftest_m7_crossing]]' \
	      'set encoder [odb::dbWireEncoder]' \
	      '$$encoder begin $$wire' \
	      '$$encoder newPath $$m7 ROUTED' \
	      '$$encoder addPoint [$$core xMin] $$y' \
	      '$$encoder addPoint [$$core xMax] $$y' \
	      '$$encoder end' \
	      'set count 0' \
	      'foreach cell [$$block getInsts] {' \
	      '  set name [[$$cell getMaster] getName]' \
	      '  set twin [[ord::get_db] findMaster [regsub {_L$$} $$name _SL]]' \
	      '  if { [string match *_L $$name] && $$twin != "NULL" && ![$$cell isDoNotTouch] && [incr count] % 2 } {' \
	      '    $$cell swapMaster $$twin' \
	      '  }' \
	      '}' \
	      'write_db $(CHECKS_SELFTEST)/damaged.odb' > $(CHECKS_SELFTEST)/damage.tcl && \
	    openroad -no_init -no_splash -exit $(CHECKS_SELFTEST)/damage.tcl); } || failed=1; \
	layout=0; \
	$(call LAYOUT_FIGURES,$(FINAL_ODB)) > $(CHECKS_SELFTEST)/figures_good.log 2>&1; \
	if $(call LAYOUT_FIGURES,$(CHECKS_SELFTEST)/damaged.odb) > $(CHECKS_SELFTEST)/figures_damaged.log 2>&1; then \
	  echo "selftest-layout-figures: the damaged database passes"; layout=1; \
	fi; \
	for figure in macro_orientation m7_free_tracks slvt_share; do \
	  grep "^PASS  $$figure " $(CHECKS_SELFTEST)/figures_good.log > /dev/null || \
	    { echo "selftest-layout-figures: $$figure does not pass on the database"; layout=1; }; \
	  grep "^FAIL  $$figure " $(CHECKS_SELFTEST)/figures_damaged.log || \
	    { echo "selftest-layout-figures: $$figure does not fail on the damaged copy"; layout=1; }; \
	done; \
	echo "selftest-layout-figures: $$([ $$layout -eq 0 ] && echo PASS || echo FAIL)," \
	     "damaged copy: $$(tail -n 1 $(CHECKS_SELFTEST)/figures_damaged.log)" | \
	  tee $(CHECKS_WORK)/selftest-layout-figures.result; \
	{ $(call check_run,selftest-clock-report,$(CLOCK_SELFTEST)); } || failed=1; \
	exit $$(( failed | layout ))

# ============================================================================
# Clock report
# ============================================================================

# Insertion delay, skew and clock pin slew of each clock at SS, TT and FF,
# and the clock tree targets of the specification
clock-report:
	@$(call check_run,clock-report,$(CLOCK_REPORT)); \
	status=$$?; \
	grep -h '^\(CLOCK\|REGISTERS\|MACRO\|SLEW\|PASS\|FAIL\) ' $(CHECKS_WORK)/clock-report.log; \
	exit $$status

# The clock report must fail a copy of the database with two buffers made
# HB4xp67 delay cells: the tap buffer of the macro that meets its target at
# every corner and has the shortest wire to its pins, and the leaf buffer of
# the latest register at TT. The macro must fail at every corner, the spread
# must fail and grow with a slowed register as the latest, and a slowed
# register must fail the slew at TT.
CLOCK_SELFTEST = $(call CLOCK_LIBRARIES,$(CHECKS_SELFTEST)/clock) && \
                 python3 $(CHECKS_ROOT)/scripts/clock_selftest.py --odb $(CLOCK_REPORT_ODB) \
                   --libraries $(CHECKS_SELFTEST)/clock/libraries.txt --work $(CHECKS_SELFTEST)/clock \
                   --threads $(CHECK_THREADS)

clock-report-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	@$(call check_run,selftest-clock-report,$(CLOCK_SELFTEST))

# ============================================================================
# Macro what-if
# ============================================================================

MACRO_WHATIF_DIR      ?= $(CHECKS_WORK)/macro_whatif
MACRO_WHATIF_ODB      ?= $(FINAL_ODB)
MACRO_WHATIF_SPEF     ?= $(wildcard $(basename $(MACRO_WHATIF_ODB)).spef)
MACRO_WHATIF_ESTIMATE ?=

.PHONY: macro-whatif

# Worst macro read and write paths at SS setup and FF hold, once with the
# project's derates and once with the macro arcs and checks scaled by the kit
# flop ratios. A database without SPEF is timed on global-route estimates
# only when MACRO_WHATIF_ESTIMATE=global_route is given.
macro-whatif:
	@mkdir -p $(MACRO_WHATIF_DIR)/orfs
	@$(MAKE) -j1 --no-print-directory -C $(MACRO_WHATIF_DIR)/orfs -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk WORK_HOME=$(MACRO_WHATIF_DIR)/orfs \
	    print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > $(MACRO_WHATIF_DIR)/libraries.txt
	@$(call check_run,macro-whatif, \
	  WHATIF_ODB=$(MACRO_WHATIF_ODB) WHATIF_SPEF=$(MACRO_WHATIF_SPEF) WHATIF_ESTIMATE=$(MACRO_WHATIF_ESTIMATE) \
	  WHATIF_LIBRARIES=$(MACRO_WHATIF_DIR)/libraries.txt WHATIF_REPORT=$(MACRO_WHATIF_DIR)/macro_whatif.txt \
	  WHATIF_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/macro_whatif.tcl); \
	status=$$?; \
	grep -h '^\(SUMMARY\|VERIFY\|FAIL\) ' $(CHECKS_WORK)/macro-whatif.log; \
	exit $$status

# ============================================================================
# Scan enable
# ============================================================================

scan-enable:
	@$(call check_run,scan-enable,$(SCAN_ENABLE)); \
	status=$$?; \
	grep -h '^\(SCAN_EN\|FAIL\) ' $(CHECKS_WORK)/scan-enable.log; \
	exit $$status

# ============================================================================
# Hold before the ECO
# ============================================================================

HOLD_COMPARE_DIR    ?= $(CHECKS_WORK)/hold_compare
HOLD_COMPARE_ROUTED ?= $(dir $(FINAL_ODB))5_route_drt.odb
HOLD_COMPARE_SPEF   ?= $(dir $(FINAL_ODB))5_eco_before.spef
HOLD_COMPARE_GRT    ?= $(dir $(FINAL_ODB))5_1_grt.odb
HOLD_COMPARE_COUNT  ?= 200

.PHONY: hold-compare

# The worst hold endpoints at FF of the routed database as the ECO reads it,
# split into launch and capture clock, data cells and wires and the check,
# then the same endpoints on the global-route estimate of the database that
# detailed routing started from. The estimate is read twice: with the
# constraints read afresh, as the ECO reads them, and with the SDC that the
# global-route stage wrote, whose port budgets keep the reference register
# chosen at the tree step.
hold-compare:
	@$(call CLOCK_LIBRARIES,$(HOLD_COMPARE_DIR))
	@$(call check_run,hold-compare, \
	  HOLD_ODB=$(HOLD_COMPARE_ROUTED) HOLD_SPEF=$(HOLD_COMPARE_SPEF) HOLD_COUNT=$(HOLD_COMPARE_COUNT) \
	    HOLD_LIBRARIES=$(HOLD_COMPARE_DIR)/libraries.txt HOLD_OUT=$(HOLD_COMPARE_DIR)/extracted.txt \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_ROOT)/scripts/hold_compare.tcl && \
	  HOLD_ODB=$(HOLD_COMPARE_GRT) HOLD_ESTIMATE=global_routing HOLD_ENDPOINTS=$(HOLD_COMPARE_DIR)/extracted.txt \
	    HOLD_LIBRARIES=$(HOLD_COMPARE_DIR)/libraries.txt HOLD_OUT=$(HOLD_COMPARE_DIR)/estimate.txt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_ROOT)/scripts/hold_compare.tcl && \
	  HOLD_ODB=$(HOLD_COMPARE_GRT) HOLD_ESTIMATE=global_routing HOLD_ENDPOINTS=$(HOLD_COMPARE_DIR)/extracted.txt \
	    HOLD_SDC=$(basename $(HOLD_COMPARE_GRT)).sdc \
	    HOLD_LIBRARIES=$(HOLD_COMPARE_DIR)/libraries.txt HOLD_OUT=$(HOLD_COMPARE_DIR)/estimate_flow.txt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_ROOT)/scripts/hold_compare.tcl && \
	  python3 $(CHECKS_ROOT)/scripts/hold_compare.py --estimate $(HOLD_COMPARE_DIR)/estimate_flow.txt \
	    --extracted $(HOLD_COMPARE_DIR)/extracted.txt --out $(HOLD_COMPARE_DIR)/hold_compare_flow.txt && \
	  python3 $(CHECKS_ROOT)/scripts/hold_compare.py --estimate $(HOLD_COMPARE_DIR)/estimate.txt \
	    --extracted $(HOLD_COMPARE_DIR)/extracted.txt --out $(HOLD_COMPARE_DIR)/hold_compare.txt); \
	status=$$?; \
	cat $(HOLD_COMPARE_DIR)/hold_compare_flow.txt $(HOLD_COMPARE_DIR)/hold_compare.txt 2>/dev/null; \
	exit $$status
