# Before global routing (ORFS hook, sourced inside a procedure)
# the project's own floorplan stage sets no routing layers, so the level's layers and the
# platform's layer adjustment are set here, and the routed database keeps them for the router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "pre_grt: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLK_ROUTING_LAYER)"
