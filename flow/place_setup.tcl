# =============================================================================
# place_setup.tcl    Tie sharing, buffer trees and register region
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tie_share.tcl
source $flow_dir/buffer_trees.tcl

# Ports are buffered here instead of by the stage (DONT_BUFFER_PORTS), so
# that the buffers of the fabric ports join the register region
buffer_ports
source $flow_dir/register_region.tcl
