# A second hold repair at the top, with a smaller setup margin (ORFS hooks, sourced inside a
# procedure). The stage's own repair keeps SETUP_SLACK_MARGIN (40 ps) of setup on every path that it
# buffers for hold. The page inputs have about 60 ps of setup at SS and need hold buffers into the
# lanes, whose views' hold constraints carry the derates: with the current lane views the stage's
# repair left page_tvalid of lanes 0 to 3 at -2.3 ps of hold after the tree and -0.4 ps after global
# routing (RSZ-0064, top route 13), and the same repair with a setup margin of 0 mended all five
# endpoints with five buffers, leaving page_tvalid 34 ps of setup at SS. This pass therefore
# repairs hold alone and keeps 30 ps of setup, which still covers the 28.5 ps by which flat timing
# counts the page inputs' budget from a later register than the top's SDC does.
proc top_hold_pass {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 30 -verbose
}
