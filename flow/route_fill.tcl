# =============================================================================
# route_fill.tcl    Filler cells ahead of detailed routing
# =============================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
