create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

source [file join [file dirname [info script]] interface.sdc]

# scan_en switches only while the clock is stopped, and every sign-off mode holds it constant, so
# its paths to the SE pins are not timed. It stays free so that repair times the shift paths
set_false_path -from [get_ports scan_en]
