# write_timing_model adds an input's driving cell to every arc of its port, while the level above
# times its own drivers, so a view leaves the SDC's drivers out. set_drive does not undo
# set_driving_cell, so the command is skipped while the SDC is read.
proc read_view_sdc {sdc drivers} {
  if {$drivers} {
    read_sdc $sdc
    return
  }
  set ::skipped_drivers 0
  rename set_driving_cell kvs_set_driving_cell
  proc set_driving_cell {args} { incr ::skipped_drivers }
  read_sdc $sdc
  rename set_driving_cell ""
  rename kvs_set_driving_cell set_driving_cell
  if {$::skipped_drivers == 0} {
    error "views: $sdc set no driving cell, so none was left out; check the constraints"
  }
  puts "views: $::skipped_drivers set_driving_cell command(s) of $sdc left out"
}
