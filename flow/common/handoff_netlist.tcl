read_db $::env(HANDOFF_DATABASE).odb

# every instance of the layout, taps, fillers and decaps included, with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
