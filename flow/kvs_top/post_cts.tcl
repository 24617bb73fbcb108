# After the top's clock tree (ORFS hook, sourced inside a procedure)
# the trunk from the pin to the lanes and the register branch goes in, is legalized, and the
# register branch's delay chain is balanced against the lanes with the tree's own latencies. The
# shared hook then sources the constraints again, so that the port budgets follow the balanced
# tree, and repairs setup and hold.
trunk::build
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
trunk::balance
detailed_placement
source $::env(PROJECT_HOME)/flow/common/post_cts.tcl
