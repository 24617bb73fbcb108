# The SDC for writing timing views. The level above times its own drivers and loads, so a view
# is written without the SDC's input drivers and output loads:
# - write_timing_model adds an input's driving cell to every arc of its port. set_drive does not
#   undo set_driving_cell, so the command is skipped while the SDC is read.
# - write_timing_model takes each output's clock-to-output arrival at the SDC's load and then adds
#   the output driver's delay from the port's own wire load up to the load at the level above, so
#   the SDC's load was counted twice: 10.5 ps at SS on the top's out_tdata[105] (the arc read
#   310.6 ps at the port's 6.92 fF against 300.1 ps in the routed top; 299.6 ps when written
#   without the load). set_load is skipped too.
proc read_view_sdc {sdc} {
  set ::skipped_drivers 0
  set ::skipped_loads 0
  rename set_driving_cell kvs_set_driving_cell
  rename set_load kvs_set_load
  proc set_driving_cell {args} { incr ::skipped_drivers }
  proc set_load {args} { incr ::skipped_loads }
  set status [catch {read_sdc $sdc} message options]
  rename set_driving_cell ""
  rename set_load ""
  rename kvs_set_driving_cell set_driving_cell
  rename kvs_set_load set_load
  if {$status} {
    return -options $options $message
  }
  if {$::skipped_drivers == 0 || $::skipped_loads == 0} {
    error "views: $sdc set $::skipped_drivers driving cell(s) and $::skipped_loads load(s); a view leaves both out, so check the constraints"
  }
  puts "views: $::skipped_drivers set_driving_cell and $::skipped_loads set_load command(s) of $sdc left out"
}
