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
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bsd_slice_$(mode).sdc)
HANDOFF_SCAN     = $(HANDOFF_DIR)/scan_chains.json
HANDOFF_VIEWS    = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) \
                   $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SCAN)

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef \
        handoff-sdc handoff-scan handoff-check handoff-check-selftest \
        $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(corner))

# ============================================================================
# Commands
# ============================================================================

HANDOFF_SESSION  = HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_SPEF=$(HANDOFF_SPEF) \
                   openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) $(HANDOFF_SESSION)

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
# set_driving_cell.
$(HANDOFF_TIMING): $(HANDOFF_ROOT)/constraints/bsd_slice_func.sdc $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl)
	@mkdir -p $(dir $@)
	@cp $^ $(dir $@)
	@removed=$$(cat $(dir $@)*.sdc $(dir $@)*.tcl | grep -c '^[[:space:]]*set_driving_cell'); \
	sed -i '/^[[:space:]]*set_driving_cell/d' $(dir $@)*.sdc $(dir $@)*.tcl; \
	if grep -n 'set_driving_cell' $(dir $@)*.sdc $(dir $@)*.tcl; then \
	  echo "handoff: set_driving_cell left in the derived constraints"; rm -f $@; exit 1; \
	fi; \
	echo "handoff: $$removed set_driving_cell lines taken out of the functional constraints"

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

# Each mode's constraints as written by the tool, with the port budgets
# resolved against the built tree
$(HANDOFF_DIR)/bsd_slice_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_ROOT)/constraints/bsd_slice_%.sdc \
                                $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl) $(HANDOFF_SETTINGS) \
                                $(HANDOFF_ROOT)/scripts/handoff_views.tcl
	$(call handoff_make,sdc_$*,$@, \
	  HANDOFF_VIEW=sdc HANDOFF_CONSTRAINTS=$(HANDOFF_ROOT)/constraints/bsd_slice_$*.sdc HANDOFF_OUTPUT=$@.partial \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_views.tcl)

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

# The abstract and the three models read back together, against the netlist
handoff-check: $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SETTINGS)
	@$(call handoff_check_ports,$(HANDOFF_LEF),$(HANDOFF_LIBERTY)) > $(HANDOFF_WORK)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/check.log; \
	tail -n 1 $(HANDOFF_WORK)/check.log; \
	exit $$status

handoff: $(HANDOFF_VIEWS) handoff-check
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > work/sha256.partial
	@{ echo "database    $(HANDOFF_ODB)"; \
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
