# ============================================================================
# route_layers.tcl : global route layer range over the slices
# ============================================================================

# The global router blocks the top layer of its range over a macro wherever
# the layer below is obstructed, so each slice's M6 obstruction took M7 as
# well. The pins over the slices then had no way to the spine, and run 20's
# first trial overflowed on 20,729 gcells with the pin nets alone. M8 joins
# the global router's range with no capacity, so M7 is no longer the end of
# the range; the detailed router keeps M7 as its top layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
