# Before global routing (ORFS hook, sourced inside a procedure)
# the project's own floorplan stage sets no routing layers, so the platform's layer settings
# (signal and clock layers, and its 0.25 layer adjustment) are applied here, and the routed
# database keeps them for the detailed router.
source $::env(PLATFORM_DIR)/fastroute.tcl
puts "pre_grt: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLK_ROUTING_LAYER)"

# with the congestion allowed, the router drops the clock nets' non-default rules a few nets at a
# time and starts its rounds again after each drop (three restarts in 20 minutes at the top), so
# where the level asks for it the rules are dropped from every net before routing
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
