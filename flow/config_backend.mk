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

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# Port budgets follow the built tree. The tree step skips its own repair,
# which runs in POST_CTS_TCL once FLOW_SDC_FILE has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Routing
# ============================================================================

export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/decap.tcl

export OR_SEED                = 1

# ============================================================================
# Finishing
# ============================================================================

# The fakeram and fakeregfile macros have no layout.
export GDS_ALLOW_EMPTY        = fake.*
