# A second hold repair at the top, with no setup margin (ORFS hooks, sourced inside a procedure).
# The stage's own repair keeps SETUP_SLACK_MARGIN (40 ps) of setup on every path that it buffers
# for hold. The page inputs have about 60 ps of setup at SS and need hold buffers into the lanes,
# whose views' hold constraints carry the derates: with the current lane views the stage's repair
# left page_tvalid of the lanes at -2.3 ps of hold after the tree and -0.4 ps after global routing
# (RSZ-0064, top route 13). The repair's own estimate of the setup that a buffer costs is
# conservative: with a margin of 30 ps it inserted one buffer and left -2.3 ps, and with a margin of
# 0 it mended all five endpoints with five buffers and left page_tvalid 34 ps of setup at SS
# (placement parasitics). This pass therefore repairs the hold misses that are left, keeping setup
# from going negative only; it touches nothing that the stage's repair closed. Flat timing judges
# the page inputs' setup afterwards, with the budget counted from a register 28.5 ps later.
proc top_hold_pass {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
}
