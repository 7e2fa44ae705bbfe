# =============================================================================
# route_fill.tcl    Filler cells ahead of detailed routing
# =============================================================================

source [file join [file dirname [info script]] eco_room.tcl]

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
