# the project's own floorplan stage sets no routing layers, so the platform's settings are applied
# here, and the routed database keeps them for the detailed router
source $::env(PLATFORM_DIR)/fastroute.tcl
puts "pre_grt: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLK_ROUTING_LAYER)"

# non-default rules are dropped from every net first where the level asks, because with congestion
# allowed the router drops them a few nets at a time and restarts its rounds after each drop
if {[info exists ::env(GRT_CLEAR_NDR)] && $::env(GRT_CLEAR_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "pre_grt: non-default rules dropped from $cleared nets"
}
