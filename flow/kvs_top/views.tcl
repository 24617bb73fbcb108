source $::env(PROJECT_HOME)/flow/common/libraries.tcl
source $::env(PROJECT_HOME)/flow/common/view_sdc.tcl
read_db $::env(VIEWS_DATABASE).odb

set ::clock_tree_built 1
read_view_sdc $::env(PROJECT_HOME)/constraints/kvs_top/func.sdc

# one extraction serves every corner, as in sign-off
read_spef $::env(VIEWS_DATABASE).spef
report_clock_latency -clock core_clk
report_clock_latency -clock dma_clk

set corner [lindex $corners 0]
file mkdir $::env(VIEWS_OUTPUT)
write_timing_model -library_name kvs_top_$corner -cell_name kvs_top $::env(VIEWS_OUTPUT)/kvs_top_$corner.lib
# input constraints with the SDC's derates
source $::env(PROJECT_HOME)/flow/common/view_derates.tcl
view_derate_inputs $::env(VIEWS_OUTPUT)/kvs_top_$corner.lib
# earliest clock-to-output arcs
source $::env(PROJECT_HOME)/flow/common/view_min_arcs.tcl
view_min_output_arcs $::env(VIEWS_OUTPUT)/kvs_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)/kvs_top.lef
}
