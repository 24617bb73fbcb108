# Before global routing (ORFS hook, sourced inside a procedure)
# the project's own floorplan stage sets no routing layers, so the platform's layer settings
# (signal and clock layers, and its 0.25 layer adjustment) are applied here, and the routed
# database keeps them for the detailed router.
source $::env(PLATFORM_DIR)/fastroute.tcl
puts "pre_grt: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLK_ROUTING_LAYER)"
