create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name dma_clk -period 10000 [get_ports dma_clk]
set_clock_uncertainty -setup 38 [get_clocks dma_clk]
set_clock_uncertainty -hold 10 [get_clocks dma_clk]

# scan shift: flops shift through their scan multiplexers and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset pins drive the registers directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
