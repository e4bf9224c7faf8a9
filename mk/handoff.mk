# ----------------------------------------------------------------------------
# handoff.mk -- integration views of bsd_slice
# ----------------------------------------------------------------------------

HANDOFF_ROOT    := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

HANDOFF_ODB     ?= $(HANDOFF_ROOT)/build/flow/results/asap7/bsd_slice/base/6_final.odb
HANDOFF_CHAINS  ?= $(dir $(HANDOFF_ODB))scan_chains.json
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
FLOW_HOME       ?= /opt/orfs/flow

# The flow's own extraction and stream-out, made by its final stage
HANDOFF_FLOW_SPEF = $(basename $(HANDOFF_ODB)).spef
HANDOFF_FLOW_GDS  = $(basename $(HANDOFF_ODB)).gds

HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_SETTINGS = $(HANDOFF_WORK)/settings.tcl
HANDOFF_TIMING   = $(HANDOFF_WORK)/constraints/bsd_slice_func.sdc

HANDOFF_CORNERS  = slow fast typical
HANDOFF_MODES    = func capture shift mbist

HANDOFF_GDS      = $(HANDOFF_DIR)/bsd_slice.gds
HANDOFF_LEF      = $(HANDOFF_DIR)/bsd_slice.lef
HANDOFF_LIBERTY  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bsd_slice_$(corner).lib)
HANDOFF_NETLIST  = $(HANDOFF_DIR)/bsd_slice.v
HANDOFF_SPEF     = $(HANDOFF_DIR)/bsd_slice.spef
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_DIR)/bsd_slice_$(mode)_$(corner).sdc))
HANDOFF_SCAN     = $(HANDOFF_DIR)/scan_chains.json
HANDOFF_VIEWS    = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) \
                   $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SCAN)

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef \
        handoff-sdc handoff-scan handoff-check handoff-check-selftest \
        handoff-liberty-check handoff-liberty-check-selftest handoff-sdc-check handoff-sdc-check-selftest \
        $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(corner))

# ============================================================================
# Commands
# ============================================================================

HANDOFF_SESSION  = HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_SPEF=$(HANDOFF_SPEF) \
                   openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) $(HANDOFF_SESSION)

# Flat timing of the delivered netlist and SPEF, without the database
HANDOFF_TIMING_SCRIPT  = $(HANDOFF_ROOT)/scripts/handoff_timing.tcl
HANDOFF_TIMING_SESSION = HANDOFF_NETLIST=$(HANDOFF_NETLIST) $(HANDOFF_SESSION) $(HANDOFF_TIMING_SCRIPT)

# handoff_check_ports LEF, LIBERTY: the port check on the views named, in a
# session of its own
handoff_check_ports = HANDOFF_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
                      HANDOFF_CHECK_LEF="$(1)" HANDOFF_CHECK_LIBERTY="$(2)" \
                      openroad -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/handoff_check.tcl

# handoff_make NAME, TARGET, COMMANDS: COMMANDS write TARGET.partial, which
# becomes TARGET only if they all succeed and it is not empty. The log goes
# to work/NAME.log, and the time taken and size to work/NAME.time.
define handoff_make
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(2) $(2).partial; \
	start=$$(date +%s); \
	if ( $(3) ) > $(HANDOFF_WORK)/$(1).log 2>&1 && [ -s $(2).partial ]; then \
	  mv $(2).partial $(2); \
	  echo "$(1): $$(( $$(date +%s) - start )) s, $$(stat -c %s $(2)) bytes" | tee $(HANDOFF_WORK)/$(1).time; \
	else \
	  rm -f $(2).partial; \
	  grep -E '^(FAIL|\[ERROR|\[WARNING FLW|Error)' $(HANDOFF_WORK)/$(1).log | tail -n 8; \
	  echo "$(1): FAILED, log in $(HANDOFF_WORK)/$(1).log"; \
	  exit 1; \
	fi
endef

# ============================================================================
# Platform settings and constraints
# ============================================================================

HANDOFF_PLATFORM = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS RCX_RULES \
                   WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES

# The Liberty, LEF and extraction lists exactly as ORFS builds them from the
# platform's and the design's config.
$(HANDOFF_SETTINGS): $(HANDOFF_ROOT)/flow/config.mk $(FLOW_HOME)/platforms/asap7/config.mk
	@mkdir -p $(HANDOFF_WORK)/orfs
	@cd $(HANDOFF_WORK)/orfs && \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/config.mk \
	    WORK_HOME=$(HANDOFF_WORK)/orfs $(addprefix print-,$(HANDOFF_PLATFORM)) > $@.print
	@sed -n 's/^\([A-Z_]*\): *\(..*\)$$/set platform(\1) {\2}/p' $@.print > $@.partial
	@found=$$(wc -l < $@.partial); \
	if [ $$found -ne $(words $(HANDOFF_PLATFORM)) ]; then \
	  echo "handoff: ORFS gave $$found of the $(words $(HANDOFF_PLATFORM)) platform settings"; \
	  rm -f $@.partial; exit 1; \
	fi
	@mv $@.partial $@

# A copy of the functional constraints and the helpers they source, without
# set_driving_cell and set_load.
$(HANDOFF_TIMING): $(HANDOFF_ROOT)/constraints/bsd_slice_func.sdc $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl) \
                  $(HANDOFF_ROOT)/mk/handoff.mk
	@mkdir -p $(dir $@)
	@cp $(filter-out %.mk,$^) $(dir $@)
	@removed=$$(cat $(dir $@)*.sdc $(dir $@)*.tcl | grep -c -E '^[[:space:]]*set_(driving_cell|load)\>'); \
	sed -i -E '/^[[:space:]]*set_(driving_cell|load)\>/d' $(dir $@)*.sdc $(dir $@)*.tcl; \
	if grep -n -E 'set_(driving_cell|load)\>' $(dir $@)*.sdc $(dir $@)*.tcl; then \
	  echo "handoff: port drive or load left in the derived constraints"; rm -f $@; exit 1; \
	fi; \
	echo "handoff: $$removed set_driving_cell and set_load lines taken out of the functional constraints"

# ============================================================================
# Views
# ============================================================================

$(HANDOFF_SPEF): $(HANDOFF_ODB) $(wildcard $(HANDOFF_FLOW_SPEF)) $(HANDOFF_SETTINGS) \
                 $(HANDOFF_ROOT)/scripts/handoff_views.tcl
	$(call handoff_make,spef,$@, \
	  HANDOFF_VIEW=parasitics HANDOFF_OUTPUT=$@.partial HANDOFF_FLOW_SPEF=$(HANDOFF_FLOW_SPEF) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl)
	@grep -h 'FLW-097[123]' $(HANDOFF_WORK)/spef.log

$(HANDOFF_NETLIST): $(HANDOFF_ODB) $(HANDOFF_SETTINGS) $(HANDOFF_ROOT)/scripts/handoff_views.tcl
	$(call handoff_make,netlist,$@, \
	  HANDOFF_VIEW=netlist HANDOFF_OUTPUT=$@.partial \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl)

$(HANDOFF_LEF): $(HANDOFF_ODB) $(HANDOFF_NETLIST) $(HANDOFF_SETTINGS) \
                $(HANDOFF_ROOT)/scripts/handoff_views.tcl $(HANDOFF_ROOT)/scripts/handoff_check.tcl
	$(call handoff_make,lef,$@, \
	  HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$@.partial \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl && \
	  $(call handoff_check_ports,$@.partial,))

# One session for each corner, with that corner's Liberty alone
$(HANDOFF_DIR)/bsd_slice_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_TIMING) \
                                $(HANDOFF_SETTINGS) $(HANDOFF_ROOT)/scripts/handoff_views.tcl \
                                $(HANDOFF_ROOT)/scripts/handoff_check.tcl
	$(call handoff_make,liberty_$*,$@, \
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_CONSTRAINTS=$(HANDOFF_TIMING) HANDOFF_OUTPUT=$@.partial \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl && \
	  $(call handoff_check_ports,,$@.partial))

# Each mode's constraints at each corner as written by the tool, with the
# port budgets resolved against the built tree in a session of that corner
# alone. The budgets count from the register clock pin nearest the corner's
# mean clock arrival, which is not the same pin at every corner, so one file
# serves one corner.
define handoff_sdc_rule
$(HANDOFF_DIR)/bsd_slice_$(1)_$(2).sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_ROOT)/constraints/bsd_slice_$(1).sdc \
                                $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl) $(HANDOFF_SETTINGS) \
                                $(HANDOFF_ROOT)/scripts/handoff_views.tcl
	$$(call handoff_make,sdc_$(1)_$(2),$$@, \
	  HANDOFF_VIEW=sdc HANDOFF_CORNER=$(2) HANDOFF_CONSTRAINTS=$(HANDOFF_ROOT)/constraints/bsd_slice_$(1).sdc \
	    HANDOFF_OUTPUT=$$@.partial $$(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_GDS): $(HANDOFF_FLOW_GDS) $(HANDOFF_LEF) $(HANDOFF_ROOT)/scripts/handoff_gds.py
	$(call handoff_make,gds,$@, \
	  cp --dereference $(HANDOFF_FLOW_GDS) $@.partial && \
	  klayout -b -r $(HANDOFF_ROOT)/scripts/handoff_gds.py -rd gds=$@.partial -rd lef=$(HANDOFF_LEF))

$(HANDOFF_SCAN): $(HANDOFF_CHAINS) $(HANDOFF_NETLIST) $(HANDOFF_ROOT)/scripts/handoff_scan.py
	$(call handoff_make,scan,$@, \
	  python3 $(HANDOFF_ROOT)/scripts/handoff_scan.py --chains $(HANDOFF_CHAINS) \
	    --netlist $(HANDOFF_NETLIST) --output $@.partial)

handoff-gds:      $(HANDOFF_GDS)
handoff-lef:      $(HANDOFF_LEF)
handoff-liberty:  $(HANDOFF_LIBERTY)
handoff-netlist:  $(HANDOFF_NETLIST)
handoff-spef:     $(HANDOFF_SPEF)
handoff-sdc:      $(HANDOFF_SDC)
handoff-scan:     $(HANDOFF_SCAN)

$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff-liberty-$(corner): $(HANDOFF_DIR)/bsd_slice_$(corner).lib))

# ============================================================================
# Checks
# ============================================================================

HANDOFF_TIMING_DIR    = $(HANDOFF_WORK)/timing
HANDOFF_BLOCK_FIGURES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_DIR)/block_$(corner).tsv)
HANDOFF_SDC_FIGURES   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMING_DIR)/read_$(mode).tsv \
                          $(HANDOFF_TIMING_DIR)/flow_$(mode).tsv)

# Each port's setup, hold and clock to output delay in the flat block at one
# corner, with the delivered functional constraints
$(HANDOFF_TIMING_DIR)/block_%.tsv: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/bsd_slice_func_%.sdc \
                                   $(HANDOFF_SETTINGS) $(HANDOFF_TIMING_SCRIPT)
	@mkdir -p $(dir $@)
	$(call handoff_make,block_$*,$@, \
	  HANDOFF_TIMING_TASK=ports HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/bsd_slice_func_$*.sdc \
	  HANDOFF_FILTERED=$(HANDOFF_TIMING_DIR)/func_$*.sdc HANDOFF_OUTPUT=$@.partial $(HANDOFF_TIMING_SESSION))

# handoff_slack KIND, CONSTRAINTS, OUTPUT: worst and total slack of setup and
# hold at each corner, each corner in a session of its own (with slow and fast
# loaded in one session the fast scene was given slow delays), the rows
# written to OUTPUT. @CORNER@ in CONSTRAINTS stands for the corner. Fails if
# any session fails.
handoff_slack = ( slack_status=0; \
  for corner in $(HANDOFF_CORNERS); do \
    HANDOFF_TIMING_TASK=slack HANDOFF_CORNER=$$corner HANDOFF_CONSTRAINT_KIND=$(1) \
      HANDOFF_CONSTRAINTS=$(subst @CORNER@,$$corner,$(2)) \
      HANDOFF_OUTPUT=$(3).$$corner $(HANDOFF_TIMING_SESSION) || slack_status=1; \
  done; \
  cat $(foreach corner,$(HANDOFF_CORNERS),$(3).$(corner)) > $(3) || slack_status=1; \
  rm -f $(foreach corner,$(HANDOFF_CORNERS),$(3).$(corner)); \
  [ $$slack_status -eq 0 ] )

# Worst and total slack of a mode at each corner, once from the delivered
# files read alone and once from the flow's own constraints
$(HANDOFF_TIMING_DIR)/read_%.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bsd_slice_%_$(corner).sdc) \
                                  $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SETTINGS) $(HANDOFF_TIMING_SCRIPT)
	@mkdir -p $(dir $@)
	$(call handoff_make,sdc_read_$*,$@,$(call handoff_slack,delivered,$(HANDOFF_DIR)/bsd_slice_$*_@CORNER@.sdc,$@.partial))

$(HANDOFF_TIMING_DIR)/flow_%.tsv: $(HANDOFF_ROOT)/constraints/bsd_slice_%.sdc $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl) \
                                  $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SETTINGS) $(HANDOFF_TIMING_SCRIPT)
	@mkdir -p $(dir $@)
	$(call handoff_make,sdc_flow_$*,$@,$(call handoff_slack,flow,$<,$@.partial))

# handoff_liberty_compare CORNER, MODEL, FIGURES
handoff_liberty_compare = python3 $(HANDOFF_ROOT)/scripts/handoff_liberty_check.py --corner $(1) --model $(2) \
                          --figures $(3) --sdc $(HANDOFF_DIR)/bsd_slice_func_$(1).sdc

# handoff_sdc_compare MODE, LOG, FIGURES
handoff_sdc_compare = python3 $(HANDOFF_ROOT)/scripts/handoff_sdc_check.py --mode $(1) --log $(2) \
                      --delivered $(3) --flow $(HANDOFF_TIMING_DIR)/flow_$(1).tsv

handoff-liberty-check: $(HANDOFF_LIBERTY) $(HANDOFF_BLOCK_FIGURES)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_liberty_compare,$$corner,$(HANDOFF_DIR)/bsd_slice_$$corner.lib, \
	    $(HANDOFF_TIMING_DIR)/block_$$corner.tsv) || status=1; \
	done > $(HANDOFF_WORK)/liberty_check.log 2>&1; \
	cat $(HANDOFF_WORK)/liberty_check.log; \
	exit $$status

handoff-sdc-check: $(HANDOFF_SDC_FIGURES)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_sdc_compare,$$mode,$(HANDOFF_WORK)/sdc_read_$$mode.log, \
	    $(HANDOFF_TIMING_DIR)/read_$$mode.tsv) || status=1; \
	done > $(HANDOFF_WORK)/sdc_check.log 2>&1; \
	cat $(HANDOFF_WORK)/sdc_check.log; \
	exit $$status

# The abstract and the three models read back together against the netlist,
# then the models' timing and the constraints on their own. All three run
# whatever the others give.
handoff-check: $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SETTINGS)
	@$(call handoff_check_ports,$(HANDOFF_LEF),$(HANDOFF_LIBERTY)) > $(HANDOFF_WORK)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/check.log; \
	tail -n 1 $(HANDOFF_WORK)/check.log; \
	$(MAKE) --no-print-directory handoff-liberty-check || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	exit $$status

handoff: $(HANDOFF_VIEWS) handoff-check
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > work/sha256.partial
	@{ echo "database    $(HANDOFF_ODB)"; \
	   echo "commit      $$(git -C $(HANDOFF_ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git -C $(HANDOFF_ROOT) diff --quiet HEAD 2>/dev/null || echo ', with changes to tracked files')"; \
	   echo "sign-off    $$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["verdict"], report["name"])' \
	     $(HANDOFF_ROOT)/build/signoff/bsd_slice/report.json 2>/dev/null || echo 'no report in build/signoff/bsd_slice')"; \
	   grep -h 'FLW-097[123]' $(HANDOFF_WORK)/spef.log | sed 's/^.*Parasitics: /parasitics  /'; \
	   echo; cat $(HANDOFF_WORK)/sha256.partial; } > $(HANDOFF_DIR)/manifest.txt
	@rm -f $(HANDOFF_WORK)/sha256.partial
	@cat $(HANDOFF_WORK)/*.time

# The checks must pass the views themselves and fail an abstract with one
# pin turned round, a model with one pin renamed, a chain definition with one
# flop left out, and a database with an M7 wire laid through the bus bands.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

handoff-check-selftest: $(HANDOFF_LEF) $(HANDOFF_DIR)/bsd_slice_typical.lib $(HANDOFF_NETLIST) $(HANDOFF_SCAN) \
                        $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '/^  PIN tap_tdo$$/ { pin = 1 } pin && /DIRECTION OUTPUT/ { sub("OUTPUT", "INPUT"); pin = 0 } { print }' \
	  $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/turned_pin.lef
	@sed 's/pin("tap_tdi")/pin("tap_tdx")/' $(HANDOFF_DIR)/bsd_slice_typical.lib > $(HANDOFF_SELFTEST)/renamed_pin.lib
	@python3 -c 'import json, sys; chains = json.load(open(sys.argv[1])); \
	  chains["chains"][0]["elements"].pop(); chains["chains"][0]["length"] -= 1; \
	  json.dump(chains, open(sys.argv[2], "w"), indent=1)' $(HANDOFF_SCAN) $(HANDOFF_SELFTEST)/short_chain.json
	@printf '%s\n' \
	  'read_db $(HANDOFF_ODB)' \
	  'set block [ord::get_db_block]' \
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
	  'write_db $(HANDOFF_SELFTEST)/band_crossing.odb' > $(HANDOFF_SELFTEST)/band_crossing.tcl
	@openroad -no_init -no_splash -exit $(HANDOFF_SELFTEST)/band_crossing.tcl > $(HANDOFF_SELFTEST)/band_crossing.log 2>&1
	@status=0; \
	$(call handoff_check_ports,$(HANDOFF_LEF),$(HANDOFF_DIR)/bsd_slice_typical.lib) > $(HANDOFF_SELFTEST)/views.log 2>&1 || \
	  { echo "handoff-check-selftest: the views themselves fail"; status=1; }; \
	if $(call handoff_check_ports,$(HANDOFF_SELFTEST)/turned_pin.lef,) > $(HANDOFF_SELFTEST)/turned_pin.log 2>&1; then \
	  echo "handoff-check-selftest: the turned pin passes"; status=1; \
	fi; \
	grep '^FAIL  turned_pin.lef pins .*other direction 1: tap_tdo (input)' $(HANDOFF_SELFTEST)/turned_pin.log || \
	  { echo "handoff-check-selftest: the turned pin is not reported"; status=1; }; \
	if $(call handoff_check_ports,,$(HANDOFF_SELFTEST)/renamed_pin.lib) > $(HANDOFF_SELFTEST)/renamed_pin.log 2>&1; then \
	  echo "handoff-check-selftest: the renamed pin passes"; status=1; \
	fi; \
	grep '^FAIL  renamed_pin.lib ports .*missing 1: tap_tdi, extra 1: tap_tdx' $(HANDOFF_SELFTEST)/renamed_pin.log || \
	  { echo "handoff-check-selftest: the renamed pin is not reported"; status=1; }; \
	if python3 $(HANDOFF_ROOT)/scripts/handoff_scan.py --chains $(HANDOFF_SELFTEST)/short_chain.json \
	     --netlist $(HANDOFF_NETLIST) --output $(HANDOFF_SELFTEST)/short_chain.out > $(HANDOFF_SELFTEST)/short_chain.log 2>&1; then \
	  echo "handoff-check-selftest: the short chain passes"; status=1; \
	fi; \
	grep '^FAIL  scan flop .* is on no chain' $(HANDOFF_SELFTEST)/short_chain.log || \
	  { echo "handoff-check-selftest: the left-out flop is not reported"; status=1; }; \
	if HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$(HANDOFF_SELFTEST)/band_crossing.lef \
	     HANDOFF_ODB=$(HANDOFF_SELFTEST)/band_crossing.odb $(HANDOFF_SESSION) \
	     $(HANDOFF_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_SELFTEST)/band_crossing_lef.log 2>&1; then \
	  echo "handoff-check-selftest: the band crossing passes"; status=1; \
	fi; \
	grep 'FLW-0983' $(HANDOFF_SELFTEST)/band_crossing_lef.log || \
	  { echo "handoff-check-selftest: the band crossing is not reported"; status=1; }; \
	echo "handoff-check-selftest: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The model check must fail a slow model with one setup arc half as large
# again and one with lbl_valid left out, and figures of the block without the
# arcs of lbl_valid. The other arcs of the damaged model must still pass.
HANDOFF_LIBERTY_SELFTEST = $(HANDOFF_SELFTEST)/liberty

handoff-liberty-check-selftest: $(HANDOFF_DIR)/bsd_slice_slow.lib $(HANDOFF_TIMING_DIR)/block_slow.tsv
	@mkdir -p $(HANDOFF_LIBERTY_SELFTEST)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  arc = text.index("setup_rising", text.index("pin(\"jnt_lp_data[3]\")")); \
	  value = re.compile(r"values\(\"([^\"]*)\"\)").search(text, arc); \
	  scaled = ",".join("%.5f" % (1.5 * float(number)) for number in value.group(1).split(",")); \
	  open(sys.argv[2], "w").write(text[:value.start(1)] + scaled + text[value.end(1):])' \
	  $(HANDOFF_DIR)/bsd_slice_slow.lib $(HANDOFF_LIBERTY_SELFTEST)/scaled_arc.lib
	@awk '/^ *pin\("lbl_valid"\) \{$$/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF_DIR)/bsd_slice_slow.lib > $(HANDOFF_LIBERTY_SELFTEST)/dropped_pin.lib
	@grep -v -P '^output(_early)?\tlbl_valid\t' $(HANDOFF_TIMING_DIR)/block_slow.tsv \
	  > $(HANDOFF_LIBERTY_SELFTEST)/dropped_port.tsv
	@status=0; \
	figures=$(HANDOFF_TIMING_DIR)/block_slow.tsv; \
	$(call handoff_liberty_compare,slow,$(HANDOFF_DIR)/bsd_slice_slow.lib,$$figures) \
	  > $(HANDOFF_LIBERTY_SELFTEST)/views.log 2>&1; \
	grep -q '^PASS  slow *setup ' $(HANDOFF_LIBERTY_SELFTEST)/views.log || \
	  { echo "handoff-liberty-check-selftest: the setup arcs of the model itself fail"; status=1; }; \
	if $(call handoff_liberty_compare,slow,$(HANDOFF_LIBERTY_SELFTEST)/scaled_arc.lib,$$figures) \
	     > $(HANDOFF_LIBERTY_SELFTEST)/scaled_arc.log 2>&1; then \
	  echo "handoff-liberty-check-selftest: the scaled arc passes"; status=1; \
	fi; \
	grep '^FAIL  slow *setup .*jnt_lp_data\[3\] rise .*, 1 arcs past the limit on 1 ports$$' \
	  $(HANDOFF_LIBERTY_SELFTEST)/scaled_arc.log || \
	  { echo "handoff-liberty-check-selftest: the scaled arc is not reported"; status=1; }; \
	grep -q '^PASS  slow *hold ' $(HANDOFF_LIBERTY_SELFTEST)/scaled_arc.log || \
	  { echo "handoff-liberty-check-selftest: the undamaged hold arcs fail"; status=1; }; \
	if $(call handoff_liberty_compare,slow,$(HANDOFF_LIBERTY_SELFTEST)/dropped_pin.lib,$$figures) \
	     > $(HANDOFF_LIBERTY_SELFTEST)/dropped_pin.log 2>&1; then \
	  echo "handoff-liberty-check-selftest: the model without lbl_valid passes"; status=1; \
	fi; \
	grep '^FAIL  slow *ports .*missing from the model 1: lbl_valid' $(HANDOFF_LIBERTY_SELFTEST)/dropped_pin.log || \
	  { echo "handoff-liberty-check-selftest: the model without lbl_valid is not reported"; status=1; }; \
	if $(call handoff_liberty_compare,slow,$(HANDOFF_DIR)/bsd_slice_slow.lib,$(HANDOFF_LIBERTY_SELFTEST)/dropped_port.tsv) \
	     > $(HANDOFF_LIBERTY_SELFTEST)/dropped_port.log 2>&1; then \
	  echo "handoff-liberty-check-selftest: the figures without lbl_valid pass"; status=1; \
	fi; \
	grep '^FAIL  slow *clock to output .*missing from the STA 2: lbl_valid' $(HANDOFF_LIBERTY_SELFTEST)/dropped_port.log || \
	  { echo "handoff-liberty-check-selftest: the figures without lbl_valid are not reported"; status=1; }; \
	echo "handoff-liberty-check-selftest: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The constraint check must pass the delivered functional files and fail
# copies of the slow one that source a file outside the folder, read an environment
# variable, or name a port that the netlist does not have, and flow figures
# with a setup TNS 1 ps away from the delivered file's.
HANDOFF_SDC_SELFTEST = $(HANDOFF_SELFTEST)/sdc

handoff-sdc-check-selftest: $(HANDOFF_DIR)/bsd_slice_func_slow.sdc $(HANDOFF_TIMING_DIR)/read_func.tsv \
                            $(HANDOFF_TIMING_DIR)/flow_func.tsv $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	@sed '/^current_design/a source $(HANDOFF_ROOT)/constraints/bsd_slice_clocks.tcl' \
	  $(HANDOFF_DIR)/bsd_slice_func_slow.sdc > $(HANDOFF_SDC_SELFTEST)/outside_source.sdc
	@sed '/^current_design/a set_load -pin_load $$::env(HANDOFF_LOAD) [get_ports {lbl_valid}]' \
	  $(HANDOFF_DIR)/bsd_slice_func_slow.sdc > $(HANDOFF_SDC_SELFTEST)/environment.sdc
	@sed 's/get_ports {rst_n}/get_ports {rst_nx}/' \
	  $(HANDOFF_DIR)/bsd_slice_func_slow.sdc > $(HANDOFF_SDC_SELFTEST)/renamed_port.sdc
	@awk -F '\t' -v OFS='\t' '$$1 == "slow" && $$2 == "setup" { $$4 = sprintf("%.4f", $$4 - 1) } { print }' \
	  $(HANDOFF_TIMING_DIR)/flow_func.tsv > $(HANDOFF_SDC_SELFTEST)/shifted_flow.tsv
	@status=0; \
	$(call handoff_sdc_compare,func,$(HANDOFF_WORK)/sdc_read_func.log,$(HANDOFF_TIMING_DIR)/read_func.tsv) \
	  > $(HANDOFF_SDC_SELFTEST)/views.log 2>&1 || \
	  { echo "handoff-sdc-check-selftest: the delivered functional file fails"; status=1; }; \
	for copy in outside_source environment; do \
	  if HANDOFF_TIMING_TASK=slack HANDOFF_CORNER=slow HANDOFF_CONSTRAINT_KIND=delivered \
	       HANDOFF_CONSTRAINTS=$(HANDOFF_SDC_SELFTEST)/$$copy.sdc \
	       HANDOFF_OUTPUT=$(HANDOFF_SDC_SELFTEST)/$$copy.tsv $(HANDOFF_TIMING_SESSION) \
	       > $(HANDOFF_SDC_SELFTEST)/$$copy.log 2>&1; then \
	    echo "handoff-sdc-check-selftest: $$copy.sdc passes"; status=1; \
	  fi; \
	done; \
	grep '^FAIL  outside_source.sdc stand-alone  line 5: invalid command name "source"' \
	  $(HANDOFF_SDC_SELFTEST)/outside_source.log || \
	  { echo "handoff-sdc-check-selftest: the outside source is not reported"; status=1; }; \
	grep '^FAIL  environment.sdc stand-alone  line 5: can.t read "::env(HANDOFF_LOAD)"' \
	  $(HANDOFF_SDC_SELFTEST)/environment.log || \
	  { echo "handoff-sdc-check-selftest: the environment variable is not reported"; status=1; }; \
	$(call handoff_slack,delivered,$(HANDOFF_SDC_SELFTEST)/renamed_port.sdc,$(HANDOFF_SDC_SELFTEST)/renamed_port.tsv) \
	  > $(HANDOFF_SDC_SELFTEST)/renamed_port_session.log 2>&1; \
	if $(call handoff_sdc_compare,func,$(HANDOFF_SDC_SELFTEST)/renamed_port_session.log, \
	     $(HANDOFF_SDC_SELFTEST)/renamed_port.tsv) > $(HANDOFF_SDC_SELFTEST)/renamed_port.log 2>&1; then \
	  echo "handoff-sdc-check-selftest: the renamed port passes"; status=1; \
	fi; \
	grep '^FAIL  func *reading .*rst_nx' $(HANDOFF_SDC_SELFTEST)/renamed_port.log || \
	  { echo "handoff-sdc-check-selftest: the renamed port is not reported"; status=1; }; \
	if python3 $(HANDOFF_ROOT)/scripts/handoff_sdc_check.py --mode func --log $(HANDOFF_WORK)/sdc_read_func.log \
	     --delivered $(HANDOFF_TIMING_DIR)/read_func.tsv --flow $(HANDOFF_SDC_SELFTEST)/shifted_flow.tsv \
	     > $(HANDOFF_SDC_SELFTEST)/shifted_flow.log 2>&1; then \
	  echo "handoff-sdc-check-selftest: the shifted flow figures pass"; status=1; \
	fi; \
	grep '^FAIL  func *slow *setup ' $(HANDOFF_SDC_SELFTEST)/shifted_flow.log || \
	  { echo "handoff-sdc-check-selftest: the shifted flow figures are not reported"; status=1; }; \
	echo "handoff-sdc-check-selftest: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ============================================================================
# Pin table
# ============================================================================

PIN_TABLE ?= $(HANDOFF_ROOT)/doc/pin_table.rst

.PHONY: pin-table

# The pin table of the integration notes, generated from the abstract
pin-table: $(HANDOFF_LEF) $(HANDOFF_ROOT)/scripts/pin_table.py
	@python3 $(HANDOFF_ROOT)/scripts/pin_table.py --lef $(HANDOFF_LEF) --output $(PIN_TABLE)

# ============================================================================
# Document tables
# ============================================================================

DOC_BUILD  ?= build
DOC_TABLES ?= $(HANDOFF_ROOT)/doc/tables

.PHONY: doc-tables

# The run tables that the documents include, written from the reports that
# make signoff left in the build folder. DOC_RUN names that run, for example
# DOC_RUN=release-f06b3c3, and must end in the commit of its hand-off views.
doc-tables:
	@if [ -z "$(DOC_RUN)" ]; then \
	  echo "doc-tables: DOC_RUN is not set, for example DOC_RUN=release-$$(git -C $(HANDOFF_ROOT) rev-parse --short HEAD)"; \
	  exit 1; \
	fi
	@cd $(HANDOFF_ROOT) && python3 scripts/doc_tables.py --build $(DOC_BUILD) --run $(DOC_RUN) --output $(DOC_TABLES)
