# =============================================================================
# place_setup.tcl    Tie sharing and buffer trees before global placement
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tie_share.tcl
source $flow_dir/buffer_trees.tcl
