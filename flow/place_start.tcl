# =============================================================================
# place_start.tcl    SRAM flops and register region, first placement
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/sram_flops.tcl
source $flow_dir/register_region.tcl
