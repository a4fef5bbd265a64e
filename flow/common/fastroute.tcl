# ==============================================================================
# fastroute.tcl
# Global-route layers and capacity adjustment
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routability-driven placer reads this too, so it stays moderate here
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.30
