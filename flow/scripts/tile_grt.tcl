# Layers and capacity for global routing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# Pin access on M2 is the hardest part of detailed routing on this kit, so
# M2 keeps half of its tracks back. M4 was the busiest layer of the placed
# trial route (51% against 28% on M2 and M3) and keeps the stock share.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
