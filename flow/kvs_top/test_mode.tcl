namespace eval test_mode_net {
  variable master BUFx4_ASAP7_75t_R
  variable prefix tmbuf
}

proc test_mode_net::buffer {name x y in} {
  variable master
  variable prefix
  set inst [trunk::place ${prefix}_$name $master $x $y]
  [$inst findITerm A] connect $in
  set out [odb::dbNet_create [ord::get_db_block] ${prefix}_${name}_o]
  if {$out eq "NULL"} {
    error "test_mode_net: net ${prefix}_${name}_o exists"
  }
  [$inst findITerm Y] connect $out
  return $out
}

# test_mode is constant under case analysis, so neither buffer_ports nor repair buffers it. It
# gets a repeater above each lane's pin, so that no stage drives more than a lane's pitch (about 94 um)
proc test_mode_net::build {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bterm [$block findBTerm test_mode]
  if {$bterm eq "NULL"} {
    error "test_mode_net: no port test_mode"
  }
  set net [$bterm getNet]
  set lanes {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "kvs_lane"} {
      set box [$iterm getBBox]
      lappend lanes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / $dbu}] $iterm]
    } else {
      lappend others $iterm
    }
  }
  if {[llength $lanes] != 4} {
    error "test_mode_net: [llength $lanes] lane pins on test_mode, expected 4"
  }
  foreach iterm [concat [lmap lane $lanes {lindex $lane 2}] $others] {
    $iterm disconnect
  }
  # the port's own buffer, just inside the pin
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set py [expr {[$pin_box yMin] / $dbu}]
  set head [test_mode_net::buffer port $px [expr {$py - 3.0}] $net]
  # the other loads (the reset inverter) stay on the port buffer's net
  foreach iterm $others {
    $iterm connect $head
  }
  # the lanes nearest the port first
  set order [lsort -real -index 0 -decreasing $lanes]
  if {$px < ([lindex $order 0 0] + [lindex $order end 0]) / 2.0} {
    set order [lreverse $order]
  }
  set feed $head
  set index 0
  foreach lane $order {
    lassign $lane x y iterm
    set feed [test_mode_net::buffer lane$index [expr {$x + 2.0}] [expr {$y + 3.0}] $feed]
    $iterm connect $feed
    incr index
  }
  global_connect
  puts "test_mode_net: port buffer at ([format %.1f $px], [format %.1f $py]), [llength $others] other loads on it, $index lane repeaters"
}
