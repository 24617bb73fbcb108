# page_tready's port register
# found by name, and stopped on unless its QN reaches only page_tready and the scan output
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "u_unpacker/page_tready_n*" [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "port registers: expected one page_tready port register, found [llength $registers]"
  }
  set register [lindex $registers 0]
  if {![regexp {^(SDFH|DFFHQN)} [[$register getMaster] getName]]} {
    error "port registers: [$register getName] is a [[$register getMaster] getName], not a flop"
  }
  set net [[$register findITerm QN] getNet]
  set reaches_port 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "page_tready"} {
          set reaches_port 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $register || [$iterm isOutputSignal]} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} continue
        if {![string match BUF* [[$inst getMaster] getName]]} {
          error "port registers: [$register getName] also drives [$inst getName]"
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set frontier $next
  }
  if {!$reaches_port} {
    error "port registers: [$register getName] does not drive page_tready"
  }
  return $registers
}

# placement beside the port
# held two rows above the south edge through global placement. It ends a scan chain, so that its
# early clock launches into no other register.
proc place_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set pin [$block findBTerm page_tready]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach register [port_registers] {
    set width [[$register getMaster] getWidth]
    set y [expr {[$core yMin] + 2 * $row_height}]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    # step clear of taps and end caps
    for {set step 0} {$step < 200} {incr step} {
      set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      set clear 1
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || $inst eq $register} continue
        set box [$inst getBBox]
        if {[$box xMin] < $candidate + $width && [$box xMax] > $candidate
            && [$box yMin] < $y + $row_height && [$box yMax] > $y} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {!$clear} {
      error "port registers: no free site for [$register getName] beside page_tready"
    }
    $register setLocation $candidate $y
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      error "port registers: no row at the height of [$register getName]"
    }
    $register setOrient $orient
    $register setPlacementStatus FIRM
    lappend ::scan_chain_last [$register getName]
    puts [format "port registers: %s at (%.3f, %.3f)" [$register getName] \
      [expr {$candidate / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

proc release_port_registers {} {
  foreach register [port_registers] {
    $register setPlacementStatus PLACED
  }
}
