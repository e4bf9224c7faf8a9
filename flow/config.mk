# ----------------------------------------------------------------------------
# config.mk -- ORFS design settings for bsd_slice on ASAP7
# ----------------------------------------------------------------------------

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# ============================================================================
# Design and platform
# ============================================================================

export DESIGN_NAME            = bsd_slice
export PLATFORM               = asap7

# Fixed, so that a run repeats exactly. Twelve threads leave three cores of
# the 15-core build machine for simulation beside detailed routing.
override export NUM_CORES     = 12

# The SDC path under a name that survives into the later stages, where ORFS
# has unset SDC_FILE (hooks that read the constraints again use this one).
export SDC_FILE              ?= $(PROJECT_ROOT)/constraints/bsd_slice_flow.sdc
export FLOW_SDC_FILE         := $(SDC_FILE)

export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/parasitics.tcl

# ============================================================================
# Macros
# ============================================================================

FLOW_MACROS = fakeram_256x128 fakeram7_256x34 fakeram7_64x21 fakeregfile_64x64 fakeram_32x46

export ADDITIONAL_LEFS        = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner, and every later stage times and repairs
# both corners. The macro views are typical-only and serve in both lists.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops, ties and clock buffers are LVT, and SLVT is left
# to the resizer.
export ASAP7_USE_VT           = LVT SLVT

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# overridden whole. DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
# Without it, and without ABC in the coarse pass, the arithmetic maps to
# plain gates that the resizer can size. ABC_AREA selects ORFS's area
# script, which in fact maps for delay (map -B) and sizes.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1

# ============================================================================
# Floorplan
# ============================================================================

# The outline is frozen. make outline reports what the synthesized area
# would give now.
include $(FLOW_SCRIPTS)/outline.mk

export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/dont_touch.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/macros.tcl
export PRE_TAPCELL_TCL        = $(FLOW_SCRIPTS)/blockages.tcl
export PDN_TCL                = $(FLOW_SCRIPTS)/pdn.tcl

# Pins are placed FIRM once the macros stand, so the flow's own pin
# placement later finds nothing left to place.
export POST_MACRO_PLACE_TCL   = $(FLOW_SCRIPTS)/pins.tcl

export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60

# Two thirds of the first routed layout's 20,098 detailed-routing violations
# were on M2, most of them line-end keep-outs at the pins of abutting cells.
# One site of padding on each side keeps neighbouring pins apart.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# Every repair, the ECO's too, keeps slew and capacitance 10% inside their
# limits, so that the extraction after routing does not tip a pin over.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# Scan chains are stitched once global placement has set every flop's
# place, and the chain definition is written beside the database.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# Kept apart, so that a change there reruns only the stages after placement
include $(FLOW_SCRIPTS)/config_backend.mk
