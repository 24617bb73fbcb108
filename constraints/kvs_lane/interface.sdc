if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have only a typical view, so they carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# page stream
# the top's 375 ps plus its port buffer (about 20 ps) and 5 um of wire (about 10 ps)
set page_inputs [get_ports {page_tdata[*] page_tuser page_tlast page_tvalid}]
set_input_delay {*}$core -max 405 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs

# page_tready leaves a port copy of its register on an early branch of the tree, so its budget is
# taken from the clock at the lane's pin. The top allows 375 ps from the clock at its own pin, its
# trunk reaches the lane's pin at about 240 ps, and the port buffer and wire after the lane's pin take
# about 45 ps. The lane's own analysis drives its clock pin from a BUFx2 (about 50 ps at SS), which at
# the top is the trunk's last buffer and already in the 240 ps, so the lane sees 375 + 240 + 45 - 50 =
# 610 ps.
set_output_delay -clock core_clk -max 610 [get_ports page_tready]
set_output_delay -clock core_clk -min 0 [get_ports page_tready]

# merge loop, first cycle
# the top's wire, 132-bit compares and setup take 40% of the period. head_valid selects every
# compare's operands, and at the top its buffer tree and the compares took 657 to 688 ps after the
# lane's port (top routes 19 and 20), so the lane delivers it within a quarter of the period
set merge_outputs [get_ports {head_entry[*] head_valid[*] queue_empty[*] progress_key[*] progress_length[*] progress_done}]
set_output_delay {*}$core -max [expr {0.40 * $period}] $merge_outputs
set_output_delay {*}$core -max [expr {0.75 * $period}] [get_ports {head_valid[*]}]
set_output_delay {*}$core -min 0 $merge_outputs

# merge loop, second cycle
# the top's decision, winner select and wire back take 60%
set_input_delay {*}$core -max [expr {0.60 * $period}] [get_ports {head_pop[*]}]
set_input_delay {*}$core -min 0 [get_ports {head_pop[*]}]

# end of scan
# drain_done crosses up to 350 um of the die to lane 0, so it takes 50%
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_id[*] error_count[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_id[*] error_count[*]}]
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports drain_done]
set_input_delay {*}$core -min 0 [get_ports drain_done]

# reset
# rst_n comes from a register of the top and fans out to every register here, so it must arrive
# early, at 20%
set_input_delay {*}$core -max [expr {0.20 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
