# ----------------------------------------------------------------------------
# flow.mk -- physical flow targets for bsd_slice
# ----------------------------------------------------------------------------

FLOW_ROOT    := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bsd_slice/base

FLOW_HOME    ?= /opt/orfs/flow
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/bsd_slice_flow.sdc

# The database that CI places and checks, through global placement
PLACED_ODB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb

# ============================================================================
# ORFS invocation
# ============================================================================

# ORFS runs from the work folder, so nothing lands in $FLOW_HOME or the
# checkout. Every stage is started through its do- targets, which ignore
# file dates: whether a stage runs is decided here, by content.
ORFS_ARGS = DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
            WORK_HOME=$(FLOW_WORK) \
            VERILOG_FILES="$(FLOW_RTL)" \
            SDC_FILE=$(FLOW_SDC)

# ORFS's do- targets have no prerequisites among themselves, so they must run
# one after another even when the top make runs with -j.
ORFS = cd $(FLOW_WORK) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# Paths relative to the checkout, so that a checkout laid in another folder
# hashes alike.
flow_relative = $(patsubst $(FLOW_ROOT)/%,%,$(1))

# The flow SDC sources the Tcl files beside it.
FLOW_SYNTH_INPUTS     = $(call flow_relative,$(FLOW_RTL) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)) \
                        flow/config.mk flow/parasitics.tcl
FLOW_FLOORPLAN_INPUTS = flow/outline.mk flow/dont_touch.tcl flow/scan_swap.tcl flow/pins.tcl \
                        flow/macros.tcl flow/blockages.tcl flow/pdn.tcl

# ============================================================================
# Content stamps
# ============================================================================

# flow_stage STAGE, UPSTREAM, FILES, RESULT, COMMANDS: run COMMANDS unless
# the stage's stamp, a hash of the upstream stamp, the ORFS arguments and the
# content of FILES, is unchanged and its result exists
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@contents=$$(cd $(FLOW_ROOT) && sha256sum /dev/null $(3)) || exit 1; \
	hash=$$( { cat $(FLOW_STAMPS)/$(2).hash 2>/dev/null; \
	           echo '$(call flow_relative,$(ORFS_ARGS))'; \
	           echo "$$contents"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  ( $(5) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_STAMPS)/$(1).time; \
	  echo $$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth outline floorplan place_gp place cts grt route eco final check-floorplan check-floorplan-selftest

synth:
	@test -n "$(FLOW_RTL)" || { echo "synth: no RTL under rtl/"; exit 1; }
	$(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),1_synth.odb, \
	  rm -f $(FLOW_RESULTS)/clock_period.txt && \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),2_floorplan.odb, \
	  $(ORFS) do-floorplan)

# The outline that the current synthesis would give, beside the frozen one
outline: synth
	@OUTLINE_ODB=$(FLOW_RESULTS)/1_synth.odb OUTLINE_MK=$(FLOW_WORK)/outline.mk \
	  openroad -no_init -threads 8 -exit $(FLOW_ROOT)/flow/floorplan.tcl
	@diff $(FLOW_ROOT)/flow/outline.mk $(FLOW_WORK)/outline.mk | grep '^[<>] export' || \
	  echo "outline: the synthesized area gives the frozen outline"


place_gp: floorplan
	$(call flow_stage,place_gp,floorplan,flow/scan_stitch.tcl flow/port_buffers.tcl,3_3_place_gp.odb, \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# The repaired database replaces ORFS's copy of the detailed placement, so
# that the clock tree starts from it.
place: place_gp
	$(call flow_stage,place,place_gp,,3_place.odb, \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb)

cts: place
	$(call flow_stage,cts,place,flow/config_backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_taps.tcl,4_cts.odb, \
	  $(ORFS) do-4_1_cts do-4_cts)

grt: cts
	$(call flow_stage,grt,cts,flow/config_backend.mk flow/fastroute.tcl flow/grt_taps.tcl flow/clock_taps.tcl,5_1_grt.odb, \
	  $(ORFS) do-5_1_grt)

# The detailed router's result is kept as 5_route_drt.odb, and the ECO
# stage writes the 5_route.odb that finishing reads.
route: grt
	$(call flow_stage,route,grt,flow/config_backend.mk flow/decap.tcl,5_route_drt.odb, \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_drt.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_drt.sdc)

# A repair whose new nets route slower or faster than their placement
# estimate can leave a miss on the ECO's own extraction (hold -0.36 ps at
# u_data_mem0 in release-bf97883), so a second pass then starts from the
# first one's database and extraction.
#
# eco_pass LOG: the repair (eco.tcl), then detailed routing (eco_route.tcl)
# in a process of its own for each try. A try that stops in pin access
# writes 5_eco_retry.txt and its database, and the next try goes on from
# there.
eco_pass = rm -f $(FLOW_RESULTS)/5_eco_placed.odb $(FLOW_RESULTS)/5_eco_after.txt && \
  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) && \
  if [ -f $(FLOW_RESULTS)/5_eco_placed.odb ]; then \
    for try in 1 2 3 4; do \
      rm -f $(FLOW_RESULTS)/5_eco_retry.txt && \
      export ECO_ROUTE_TRY=$$try && \
      $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route$$try || exit 1; \
      [ -f $(FLOW_RESULTS)/5_eco_retry.txt ] || break; \
    done; \
  fi && \
  test -f $(FLOW_RESULTS)/5_eco_after.txt

eco: route
	$(call flow_stage,eco,route,flow/config_backend.mk flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/fastroute.tcl flow/decap.tcl,5_route.odb, \
	  rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_eco_before.spef $(FLOW_RESULTS)/5_eco_after.txt && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  test -f $(FLOW_RESULTS)/5_eco_before.spef && \
	  $(call eco_pass,5_5_eco) && \
	  if awk '{ exit !($$2 < 0 || $$4 < 0) }' $(FLOW_RESULTS)/5_eco_after.txt; then \
	    export ECO_INPUT=5_route ECO_SPEF=5_eco_after.spef && \
	    $(call eco_pass,5_6_eco_again); \
	  fi && \
	  test -f $(FLOW_RESULTS)/5_eco_after.txt)

final: eco
	$(call flow_stage,final,eco,flow/config_backend.mk,6_final.gds, \
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# ============================================================================
# Floorplan check
# ============================================================================

FLOW_SELFTEST := $(FLOW_WORK)/selftest

flow_setting = $$($(ORFS) print-$(1) | sed -n 's/^$(1): *//p')

# flow_check DATABASE: the project's floorplan check on DATABASE with the
# flow's effective routing layers
flow_check = CHECK_PLACED_ODB=$(1) CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
             CHECK_MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
             CHECK_MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
             openroad -no_init -threads 8 -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan: place_gp
	@$(call flow_check,$(PLACED_ODB))

# The check must pass the flow's database and fail a copy of it with
# u_data_mem1 moved 5 um south, off the north edge.
check-floorplan-selftest: place_gp
	@mkdir -p $(FLOW_SELFTEST)
	@printf '%s\n' \
	  'read_db $(PLACED_ODB)' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst u_data_mem1.u_macro]' \
	  '$$inst setPlacementStatus PLACED' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setLocation $$x [expr {$$y - 5 * [$$block getDbUnitsPerMicron]}]' \
	  '$$inst setPlacementStatus LOCKED' \
	  'write_db $(FLOW_SELFTEST)/moved_macro.odb' > $(FLOW_SELFTEST)/move_macro.tcl
	@openroad -no_init -exit $(FLOW_SELFTEST)/move_macro.tcl > $(FLOW_SELFTEST)/move_macro.log 2>&1
	@$(call flow_check,$(PLACED_ODB)) > $(FLOW_SELFTEST)/good.log 2>&1 || \
	  { echo "check-floorplan-selftest: the flow's database fails"; grep '^FAIL' $(FLOW_SELFTEST)/good.log; exit 1; }
	@if $(call flow_check,$(FLOW_SELFTEST)/moved_macro.odb) > $(FLOW_SELFTEST)/moved.log 2>&1; then \
	  echo "check-floorplan-selftest: the moved macro passed"; exit 1; \
	fi
	@grep -q '^FAIL  macros:u_data_mem1:north' $(FLOW_SELFTEST)/moved.log || \
	  { echo "check-floorplan-selftest: the moved macro failed for another reason"; exit 1; }
	@grep '^FAIL' $(FLOW_SELFTEST)/moved.log
	@echo "check-floorplan-selftest: good database passes, moved macro fails"
