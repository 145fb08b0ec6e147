# Layers and capacity for global routing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# The placed trial route used under a fifth of any layer, with M4 the
# busiest, so only M2, where pin access is hardest on this kit, keeps half
# of its tracks back.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.25
