# Read by the ECO stage's sizing and hold step (flow/kvs_top/size_eco.tcl) after flow.sdc.
#
# page*_tready's hold as the test modes count it. In func the port counts from the clock at the pin,
# but shift and capture count it from the mean clock arrival (the top's limits), and the lanes clock
# its register on their early branch, so the port can change before the mean arrival. The flow's
# own constraints time func only; this adds the test modes' minimum, which is the tighter hold of the two.
source /opt/signoff/sdc.tcl
set eco_core [at_mean_arrival core_clk]
set_output_delay {*}$eco_core -min 0 [get_ports {page*_tready}]
