# clock wires are estimated on M5 (19 ohm/um), where the tree is routed, and not at the platform's
# 51 ohm/um
set_wire_rc -clock -layer M5
puts "pre_cts: clock wires estimated on M5"
