source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $::env(HANDOFF_DATABASE).odb
read_spef $::env(HANDOFF_DATABASE).spef

# the committed constraints count the port delays from the register nearest the clock's mean
# arrival, with procedures of the sign-off command that an integrator does not have. OpenROAD
# writes them out with that register of this layout as -reference_pin, so the file stands alone.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/$level/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
