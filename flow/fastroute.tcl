# =============================================================================
# fastroute.tcl    Global routing layers and capacity
# =============================================================================

set_routing_layers -signal Metal2-Metal5

set_global_routing_layer_adjustment Metal2-Metal5 0.3
