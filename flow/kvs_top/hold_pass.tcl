# the stage's repair keeps 40 ps of setup on every path that it buffers for hold, and leaves the
# page inputs into the lanes short of hold. This pass keeps setup from going negative only
proc top_hold_pass {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
}
