source $::env(PROJECT_HOME)/flow/common/pre_cts.tcl
source $::env(PROJECT_HOME)/flow/kvs_top/clock_trunk.tcl
trunk::prepare
