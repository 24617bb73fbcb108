create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name dma_clk -period 1250 [get_ports dma_clk]
set_clock_uncertainty -setup 38 [get_clocks dma_clk]
set_clock_uncertainty -hold 10 [get_clocks dma_clk]

# reset bypass off, since only test_mode uses it, at the test clock's period
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# fanout limit for the flow's repairs only, so that the head buses to all four merges are split
# into trees. Sign-off sets none
set_max_fanout 32 [current_design]

# scan_en switches only while the clock is stopped, and every sign-off mode holds it constant, so
# its paths to the SE pins are not timed. It stays free so that repair times the shift paths
set_false_path -from [get_ports scan_en]

# scan inputs into the lanes
# the lanes' first scan flops are clocked well after the top's mean arrival, and sign-off read
# their hold 12 ps below the repair's estimate (2.3 ps at FF on scan_in[8]), so the repair keeps
# 20 ps more there.
set lane_scan_in [get_ports [lmap chain [lrange $core_chains 3 end] {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -min -20 $lane_scan_in

# register files' write port
# the register files' write data comes from the FIFO's stage registers through one inverter, and
# their clock is about 50 ps later than those registers'. On top route 15 the repair left 15 ps of
# hold there after global routing, the routed layout before its ECO read +2.0 ps, and sign-off read
# -1.6 ps at FF (register file 0), so the repair keeps 10 ps more at their write clock pins
set_clock_uncertainty -hold 20 [get_pins {u_async_fifo.g_macro[*].u_regfile.u_macro/wclk}]
