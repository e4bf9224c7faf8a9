# ----------------------------------------------------------------------------
# config_backend.mk -- clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# The macro clock pins leave the net before the tree is built and join the
# register tree's leaves after it, so that macros and flops are balanced
# together instead of on a macro tree of their own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl

# Sink clusters of at most 16 registers within 24 um, BUFx8 leaves, a BUFx12f
# trunk from a BUFx16f root, and double spacing on the upper half of the
# tree levels (specification, section 6.4). The stock single-buffer tree
# spread the register arrivals over 130 ps and needed 280 dummy loads.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 24 \
                                -balance_levels -apply_ndr half

# Port budgets follow the built tree. The tree step skips its own repair,
# which runs in POST_CTS_TCL once FLOW_SDC_FILE has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Routing
# ============================================================================

# The step before global routing sets the layers and capacity
# (fastroute.tcl) and reports the macro clock taps on a trial route.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_taps.tcl

export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/decap.tcl

export OR_SEED                = 1

# ============================================================================
# ECO
# ============================================================================

# flow/eco.tcl repairs the routed database against its own extraction. Its
# timing margins cover the estimate of a changed net until it is routed and
# extracted again. The ECO trial on full-a8c5647 left one hold miss of
# -11.9 ps after a single pass with a 5 ps margin; the hold margin is raised
# to 12 ps so that one pass covers a change of that size.
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 12

# ============================================================================
# Finishing
# ============================================================================

# The fakeram and fakeregfile macros have no layout.
export GDS_ALLOW_EMPTY        = fake.*
