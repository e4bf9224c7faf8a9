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
	exit $$(( failed | layout ))

# ============================================================================
# Clock report
# ============================================================================

CLOCK_REPORT_DIR ?= $(CHECKS_WORK)/clock_report
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
FLOW_HOME        ?= /opt/orfs/flow

.PHONY: clock-report

# Insertion delay, skew and clock pin slew of each clock at SS, TT and FF,
# with the Liberty lists that ORFS gives for the design's config
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)/orfs
	@cd $(CLOCK_REPORT_DIR)/orfs && \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk \
	    WORK_HOME=$(CLOCK_REPORT_DIR)/orfs print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES \
	    print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > $(CLOCK_REPORT_DIR)/libraries.txt
	@$(call check_run,clock-report, \
	  CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_LIBRARIES=$(CLOCK_REPORT_DIR)/libraries.txt \
	  CLOCK_TABLE=$(CLOCK_REPORT_DIR)/clock_report.txt CLOCK_THREADS=$(CHECK_THREADS) \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/clock_report.tcl); \
	status=$$?; \
	grep -h '^\(CLOCK\|FAIL\) ' $(CHECKS_WORK)/clock-report.log; \
	exit $$status
