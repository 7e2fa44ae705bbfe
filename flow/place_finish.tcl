# =============================================================================
# place_finish.tcl    Placement limits released, spare islands inserted
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/density_release.tcl
source $flow_dir/spare_islands.tcl
