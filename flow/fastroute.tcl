# =============================================================================
# fastroute.tcl    Global routing layers and capacity
# =============================================================================

set_routing_layers -signal Metal2-Metal5

# Metal2 carries most pin access and Metal3 the short hops between rows, so
# the global router leaves the detailed router most room there. The SRAM
# pins are on Metal2 as well, about 380 a bank along each bank channel, so
# both keep more capacity than on a block of logic alone. The placer's
# routability pass reads the same capacities. Metal5 is held back less,
# because at 0.15 the bank channels overflowed by one track in 29 places on
# Metal3 and Metal5 while Metal5 carried 21% overall.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
