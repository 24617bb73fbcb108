if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical view, so they carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set dma [at_mean_arrival dma_clk]
set core_period [get_property [get_clocks core_clk] period]
set dma_period [get_property [get_clocks dma_clk] period]

# page streams
set page_inputs [get_ports {page*_tdata[*] page*_tuser page*_tlast page*_tvalid}]
set_input_delay {*}$core -max 375 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs

# page_tready's budget counts from the clock at the pin (design review, R17), in every mode: its
# receiver is clocked from the pin, and the test modes clock it the same way (design review, R22)
set_output_delay -clock core_clk -max 375 [get_ports {page*_tready}]
set_output_delay -clock core_clk -min 0 [get_ports {page*_tready}]

# output stream
set_output_delay {*}$dma -max 560 [get_ports {out_tdata[*] out_tdest[*] out_tlast out_tvalid}]
set_output_delay {*}$dma -min 0 [get_ports {out_tdata[*] out_tdest[*] out_tlast out_tvalid}]
set_input_delay {*}$dma -max 560 [get_ports out_tready]
set_input_delay {*}$dma -min 0 [get_ports out_tready]

# resets
# both are asynchronous, through a two-flop synchronizer of their own clock in functional mode
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$dma 0 [get_ports dma_rst_n]
# core_rst_n asynchronous, bounded by one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n asynchronous, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# dma_rst_n asynchronous, bounded by one dma_clk period
set_max_delay $dma_period -ignore_clock_latency -from [get_ports dma_rst_n]
# dma_rst_n asynchronous, no hold check
set_false_path -hold -from [get_ports dma_rst_n]

# clock crossings
# data crosses only through the FIFO's two-flop synchronizers. Each crossing is bounded by the
# shorter period, so that a Gray pointer's bits arrive within one cycle of each other
set crossing_bound [expr {min($core_period, $dma_period)}]
# core_clk to dma_clk through synchronizers, shorter period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_clk]
# dma_clk to core_clk through synchronizers, shorter period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dma_clk] -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]

# test
# chain 3 on dma_clk, all others on core_clk
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set core_chains {0 1 2}
for {set chain 4} {$chain < 28} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$dma -max [expr {0.40 * $dma_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$dma -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$dma -max [expr {0.40 * $dma_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$dma -min 0 [get_ports {scan_out[3]}]
