# Before the clock tree (ORFS hook, sourced inside a procedure)
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5, and M5 has
# 19 ohm/um: the tree builder and the repair after it estimate clock nets on M5.
set_wire_rc -clock -layer M5
puts "pre_cts: clock wires estimated on M5"
