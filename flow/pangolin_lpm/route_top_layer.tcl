# ============================================================================
# route_top_layer.tcl : detailed route up to M7 only
# ============================================================================

# The global router's range reaches M8 (route_layers.tcl), and the database
# keeps that range. The first detailed route of run 20 then laid 410 um of
# signal wire on M8, among the power straps, so the range goes back to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The manual's M3 short-edge spacing as a router rule, as in the slice
source [file join [file dirname [info script]] .. scripts m3_short_edges.tcl]
