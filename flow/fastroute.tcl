# ============================================================================
# fastroute.tcl
# Routing layers and global routing capacity
# ============================================================================

# Signals use M2 to M7 and nothing above. The clock tree's upper nets keep
# to M5 and above; the trunk and branches carry their own layer ranges
# (cts.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
