# =============================================================================
# global_route_setup.tcl    Routing capacity and SRAM antenna cells
# =============================================================================

# Global route alone keeps 0.25 of Metal3 instead of the placer's 0.30. The
# mouths of the bank channels take the horizontal traffic of a bank pair and
# overflowed by one track on Metal3 and Metal5 with the SRAM flops at their
# pins. Placement still spreads cells for the 0.30 of fastroute.tcl.
set_global_routing_layer_adjustment Metal3 0.25

source [file join [file dirname [info script]] sram_antenna.tcl]
