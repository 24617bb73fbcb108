# macro legality
proc check_macros {macros} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend errors "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] <= $name} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend errors "no macro given"
  }
  foreach error $errors {
    puts "ERROR macro: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] illegal macro placements"
  }
  puts "macros: [llength $macros] legal"
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# supplies
proc check_supplies {} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        incr errors
        if {$errors <= 20} {
          puts "ERROR supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$errors} {
    error "$errors unconnected supply pins"
  }
  puts "supplies: every supply pin connected"
}

# constraints
# the getters stop on an empty match, so a constraint that matches nothing fails the stage
proc read_checked_sdc {file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::unchecked_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [uplevel 1 [list ::unchecked_GETTER {*}$args]]
      if {[llength $found] == 0} {
        error "constraint matches nothing: GETTER $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::unchecked_$getter ::$getter
  }
  if {$failed} {
    error "$file: $message"
  }
}

# unconstrained endpoints
proc check_constrained {} {
  # SE pins are skipped, since the flow constraints leave scan_en untimed and sign-off holds it
  # constant in every mode
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  set count 0
  set skipped 0
  foreach error $errors {
    set objects {}
    foreach object [lrange $error 1 end] {
      if {[string match "*/SE" $object]} {
        incr skipped
      } else {
        lappend objects $object
      }
    }
    if {[llength $objects]} {
      puts "ERROR [lindex $error 0]"
      foreach object [lrange $objects 0 19] {
        puts "  $object"
      }
      incr count [llength $objects]
    }
  }
  if {$count} {
    error "$count unconstrained endpoints"
  }
  puts "constraints: every endpoint constrained ($skipped scan enable pins left to scan_en's case analysis)"
}
