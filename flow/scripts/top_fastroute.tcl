# Top global routing layers

# Keep a sixth of each layer's tracks in reserve, but only a tenth on M6 and M7. The buses cross
# the channels between partitions straight on M6 from pin to pin, and over the partitions the top
# has M7 alone, so the reserve there would only count as congestion.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.16
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
