# no set_propagated_clock, so both clocks stay ideal as before the clock tree
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name dma_clk -period 1250 [get_ports dma_clk]
set_clock_uncertainty -setup 38 [get_clocks dma_clk]
set_clock_uncertainty -hold 10 [get_clocks dma_clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock core_clk 375 [get_ports page0_tvalid]
set_output_delay -clock dma_clk 560 [get_ports out_tvalid]
