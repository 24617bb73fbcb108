# Implementation constraints for clock tree, repair and routing: both functional clocks with
# scan_en left free, so that repair sees the functional paths and the scan shift paths (hold) in
# one mode. Sign-off judges func, shift and capture each with its own case analysis.
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name dma_clk -period 1250 [get_ports dma_clk]
set_clock_uncertainty -setup 38 [get_clocks dma_clk]
set_clock_uncertainty -hold 10 [get_clocks dma_clk]

# the reset pins reach the registers directly only in test_mode, at the test clock's period, so
# the reset bypass is held off here as in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# repair splits every net of more than 32 loads into a tree. The head buses fan out from each
# lane's pins to all four merges: in top route 7 one such net (lane 0's head_valid[1]) kept a single
# BUFx24 for 92 loads and 93 fF, whose far loads saw 394 ps of slew at SS (limit 320) and whose
# next stage took 166 ps, on the path that missed setup by 25.8 ps after the ECO. Sign-off sets no
# fanout limit of its own; this one is for the flow's repairs only.
set_max_fanout 32 [current_design]

# scan_en is left free only so that the scan multiplexers' shift paths are timed and repaired. It
# changes only while the clock is stopped between shift and capture, and every sign-off mode holds
# it constant by case analysis, so its own paths to the SE pins are not timed here: they would ask
# for a functional-period tree across every flop. Repair still keeps its slew and load legal.
set_false_path -from [get_ports scan_en]

# scan inputs into the lanes
# the lanes' first scan flops are clocked well after the top's mean arrival, and sign-off read
# their hold 12 ps below the repair's estimate (2.3 ps at FF on scan_in[8]), so the repair keeps
# 20 ps more there.
set lane_scan_in [get_ports [lmap chain [lrange $core_chains 3 end] {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -min -20 $lane_scan_in
