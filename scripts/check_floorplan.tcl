set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc load {file} {
  global block dbu
  if {![file exists $file]} {
    puts "FAIL missing database $file"
    exit 1
  }
  read_db $file
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} [$master getName]]
}

# starting utilization of a lane, from its floorplan
# cells, taps and macros over the core, as the floorplan stage counts them
if {$::env(STAGE) eq "floorplan"} {
  if {$level ne "kvs_lane"} {
    puts "FLOORPLAN PASS $level: no starting utilization target"
    exit 0
  }
  load $build/2_floorplan.odb
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {abs($utilization - 53.0) > 1.0} {
    fail [format "utilization %.1f%% is not 53%% within one point" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
  if {$failures > 0} {
    puts "FLOORPLAN FAIL $level: $failures"
    exit 1
  }
  puts "FLOORPLAN PASS $level"
  exit 0
}

load [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_place.odb"}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_macros [dict get [dict create kvs_lane 4 kvs_top 7] $level]
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macros, expected $expected_macros"
}

proc macro_rule {inst orient side {margin 0.0}} {
  global core
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "macro orientation: $name is [$inst getOrient], expected $orient"
  } else {
    pass "macro orientation: $name $orient"
  }
  set gap [dict get [dict create \
    west [expr {[$box xMin] - [$core xMin]}] \
    east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}]] $side]
  if {abs([um $gap] - $margin) > 0.5} {
    fail [format "macro placement: %s stands %.2f um from the %s core edge, expected %.1f" $name [um $gap] $side $margin]
  }
}

# keep-outs: no standard cell within 1 um of a memory macro
proc keepout_rule {macro} {
  global block dbu
  set box [$macro getBBox]
  set margin [expr {$dbu}]
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical [$inst getMaster]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
        [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      incr crowded
    }
  }
  if {$crowded > 0} {
    fail "keep-out: $crowded cells within 1 um of [$macro getName]"
  } else {
    pass "keep-out: [$macro getName]"
  }
}

if {$level eq "kvs_lane"} {
  foreach inst $macros {
    set name [$inst getName]
    if {[string match *u_table* $name]} {
      macro_rule $inst MY west
    } elseif {[string match *u_queue* $name]} {
      macro_rule $inst R0 east
    } else {
      fail "macro $name belongs to no known unit"
    }
    keepout_rule $inst
  }
} else {
  # die 2:1
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - 2.0) > 0.02} {
    fail [format "outline: die %.1f x %.1f um is not 2:1" $die_width $die_height]
  } else {
    pass [format "outline: die %.1f x %.1f um" $die_width $die_height]
  }

  # lanes in a row along the south edge, lane 0 west, channels of at most 12 um
  set lanes {}
  set regfiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "kvs_lane"} {
      lappend lanes $inst
    } else {
      lappend regfiles $inst
    }
  }
  set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
  set previous ""
  foreach inst $lanes {
    # the page ports' buffers stand in a 5 um margin below the lanes
    macro_rule $inst R0 south 5.4
    if {$previous ne ""} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > 12.0} {
        fail [format "channel between %s and %s is %.2f um" [$previous getName] [$inst getName] $channel]
      } else {
        pass [format "channel %s to %s %.2f um" [$previous getName] [$inst getName] $channel]
      }
    }
    set previous $inst
  }
  set lane_top [[[lindex $lanes 0] getBBox] yMax]
  foreach inst $regfiles {
    if {[$inst getOrient] ne "R0"} {
      fail "macro orientation: [$inst getName] is [$inst getOrient], expected R0"
    } elseif {[[$inst getBBox] yMin] < $lane_top || [[$inst getBBox] xMin] < [$die xMin] + 0.75 * [$die dx]} {
      fail "macro placement: [$inst getName] is not at the east end of the strip"
    } else {
      pass "macro placement: [$inst getName] R0 in the strip's east end"
    }
    keepout_rule $inst
  }
}

# pin sides and layers
proc pin_side {term} {
  global die
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side south
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

set top_layer [dict get [dict create kvs_lane M5 kvs_top M7] $level]
set top_layer_level [[[ord::get_db] getTech] findLayer $top_layer]
set top_layer_level [$top_layer_level getRoutingLevel]
set wrong_side 0
set wrong_layer 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match page* $name]} {
    set expected south
  } elseif {$level eq "kvs_top" && ([string match out_* $name] || $name in {dma_clk dma_rst_n})} {
    set expected east
  } else {
    set expected north
  }
  set side [pin_side $term]
  if {$side ne $expected} {
    incr wrong_side
    if {$wrong_side <= 5} {
      fail "pin side: $name on the $side edge, expected $expected"
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_level} {
        incr wrong_layer
      }
    }
  }
}
if {$wrong_side == 0} {
  pass "pin sides"
} elseif {$wrong_side > 5} {
  fail "pin side: $wrong_side pins in all"
}
if {$wrong_layer > 0} {
  fail "pin layers: $wrong_layer pin shapes above $top_layer"
} else {
  pass "pin layers at or below $top_layer"
}
if {$level eq "kvs_top"} {
  set clock_box [[$block findBTerm core_clk] getBBox]
  if {[pin_side [$block findBTerm core_clk]] ne "north" || [$clock_box xMax] - [$die xMin] > 0.1 * [$die dx]} {
    fail "core_clk is not at the northwest corner"
  } else {
    pass "core_clk at the northwest corner"
  }
}

# scan chains: each scan_in reaches its scan_out through at most 800 flops
set chain_count [dict get [dict create kvs_lane 6 kvs_top 4] $level]
set flops_on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= 800} {
    # repair buffers may stand between a flop and the next scan input
    set next "NULL"
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0 && $next eq "NULL"} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          set next [[[$iterm getInst] findITerm QN] getNet]
          incr length
          break
        }
        if {$pin eq "A" && [string match BUF* $master]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  if {!$reached} {
    fail "chain $chain does not reach scan_out\[$chain\] within 800 flops"
  } elseif {$length > 800} {
    fail "chain $chain holds $length flops"
  } else {
    pass "chain $chain: $length flops"
  }
  incr flops_on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flops_on_chains} {
  fail "$scan_flops scan flops, but $flops_on_chains on the chains"
} else {
  pass "every scan flop is on a chain"
}

if {$failures > 0} {
  puts "FLOORPLAN FAIL $level: $failures"
  exit 1
}
puts "FLOORPLAN PASS $level"
