# views leave out the SDC's input drivers and output loads, which the level above times itself.
# write_timing_model would add the driving cell to every arc of the port and count the load twice,
# and set_drive does not undo set_driving_cell, so both commands are skipped while the SDC is read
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
