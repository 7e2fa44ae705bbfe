# =============================================================================
# route.mk    Routing and finishing settings for nitratine_fcd
# =============================================================================

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/global_route_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Setup and hold are repaired again on global-route parasitics, which lengthen
# the gated clock branches enough to break scan shift hold by up to 0.6 ns.
export SKIP_INCREMENTAL_REPAIR      = 0

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Fill goes in ahead of the router, so that its Metal1 rails are routed
# around from the start. Decap cells are left out because they break Metal1
# spacing (M1.b) on this kit.
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/route_fill.tcl
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2

# route_eco.tcl takes the fillers out, repairs setup, hold and design rules on
# extracted parasitics, reroutes the changed nets, repairs antennas and fills
# again. The stage's own antenna loop would find no room for its diodes.
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route_eco.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_HOLD_MARGIN            = 0.05
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
