# Before the top's clock tree (ORFS hook, sourced inside a procedure)
# the shared settings, then the top's register branch is set apart for the tree builder; the trunk
# to the lanes follows the tree (flow/kvs_top/post_cts_clock.tcl)
source $::env(PROJECT_HOME)/flow/common/pre_cts.tcl
source $::env(PROJECT_HOME)/flow/kvs_top/clock_trunk.tcl
trunk::prepare
