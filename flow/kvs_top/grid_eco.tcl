read_db $::env(GRID_ECO_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# new M8 straps keep off the lanes, whose grid stays as routed, because new stacks there shorted
# page nets at the lanes' south edges
set lane_clearance [expr {round(4.0 * $dbu)}]

proc grid_eco_fail {message} {
  puts "GRID ECO FAIL: $message"
  exit 1
}

proc grid_eco_shapes {} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return $shapes
}

set before [grid_eco_shapes]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvs_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lanes] != 4} {
  grid_eco_fail "[llength $lanes] lanes found, 4 expected"
}

# straps and via masters of the floorplan's grid
set straps [dict create]
set masters [dict create]
foreach name {VDD VSS} {
  set swires [[$block findNet $name] getSWires]
  if {![llength $swires]} {
    grid_eco_fail "$name has no special wiring"
  }
  dict set swire_of $name [lindex $swires 0]
  foreach layer {M7 M8 M9} {
    dict set straps "$name $layer" {}
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {$pair ni {M7-M8 M8-M9}} continue
        lassign [$box getViaXY] vx vy
        if {$vx * 2 != [$box xMin] + [$box xMax] || $vy * 2 != [$box yMin] + [$box yMax]} continue
        dict set masters "$pair [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]" $via
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M7 M8 M9}} {
          dict lappend straps "$name $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "grid eco: via masters [join [dict keys $masters] {, }]"

proc grid_eco_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# full-length straps, M8 across and M9 up
proc grid_eco_full {boxes axis core} {
  set full {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x" && $x1 - $x0 >= ([$core xMax] - [$core xMin]) * 9 / 10} {
      lappend full $box
    } elseif {$axis eq "y" && $y1 - $y0 >= ([$core yMax] - [$core yMin]) * 9 / 10} {
      lappend full $box
    }
  }
  return $full
}

set existing [dict create M8 {} M9 {}]
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    dict set existing $layer [concat [dict get $existing $layer] [dict get $straps "$name $layer"]]
  }
}

# new straps halfway between the floorplan's, on layers that carry no signals
set added [dict create]
foreach name {VDD VSS} {
  dict set added "$name M8" {}
  dict set added "$name M9" {}
  # M8 across
  set full [lsort -integer -index 1 [grid_eco_full [dict get $straps "$name M8"] x $core]]
  if {[llength $full] < 2} {
    grid_eco_fail "$name has [llength $full] M8 straps across the core"
  }
  set pitch [expr {[lindex $full 1 1] - [lindex $full 0 1]}]
  foreach box $full {
    lassign $box x0 y0 x1 y1
    set new [list $x0 [expr {$y0 + $pitch / 2}] $x1 [expr {$y1 + $pitch / 2}]]
    if {[lindex $new 1] < [$core yMin] || [lindex $new 3] > [$core yMax]} continue
    set clear 1
    foreach lane $lanes {
      lassign $lane lx0 ly0 lx1 ly1
      if {[grid_eco_overlaps $new [list $lx0 [expr {$ly0 - $lane_clearance}] $lx1 [expr {$ly1 + $lane_clearance}]]]} {
        set clear 0
      }
    }
    foreach other [dict get $existing M8] {
      if {[grid_eco_overlaps $new $other]} {
        set clear 0
      }
    }
    if {$clear} {
      dict lappend added "$name M8" $new
    }
  }
  # M9 up
  set full [lsort -integer -index 0 [grid_eco_full [dict get $straps "$name M9"] y $core]]
  if {[llength $full] < 2} {
    grid_eco_fail "$name has [llength $full] M9 straps across the core"
  }
  set pitch [expr {[lindex $full 1 0] - [lindex $full 0 0]}]
  foreach box $full {
    lassign $box x0 y0 x1 y1
    set new [list [expr {$x0 + $pitch / 2}] $y0 [expr {$x1 + $pitch / 2}] $y1]
    if {[lindex $new 0] < [$core xMin] || [lindex $new 2] > [$core xMax]} continue
    set clear 1
    foreach other [dict get $existing M9] {
      if {[grid_eco_overlaps $new $other]} {
        set clear 0
      }
    }
    if {$clear} {
      dict lappend added "$name M9" $new
    }
  }
}
# added straps of the two nets must not meet either
foreach layer {M8 M9} {
  foreach a [dict get $added "VDD $layer"] {
    foreach b [dict get $added "VSS $layer"] {
      if {[grid_eco_overlaps $a $b]} {
        grid_eco_fail "added $layer straps of VDD and VSS overlap at $a"
      }
    }
  }
}

# a via where strap a (lower layer) and strap b (upper layer) cross in full
proc grid_eco_via {swire pair lower upper counts_var} {
  upvar 1 $counts_var counts
  global masters
  lassign $lower ax0 ay0 ax1 ay1
  lassign $upper bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return
  }
  set key "$pair [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
  if {![dict exists $masters $key]} {
    dict incr counts "$pair skipped (partial crossing)"
    return
  }
  odb::dbSBox_create $swire [dict get $masters $key] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  dict incr counts $pair
}

set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set counts [dict create]
foreach name {VDD VSS} {
  set swire [dict get $swire_of $name]
  foreach box [dict get $added "$name M8"] {
    odb::dbSBox_create $swire $m8 {*}$box STRIPE
    dict incr counts "M8 straps"
    foreach strap [dict get $straps "$name M7"] {
      grid_eco_via $swire M7-M8 $strap $box counts
    }
  }
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach box [dict get $added "$name M9"] {
    odb::dbSBox_create $swire $m9 {*}$box STRIPE
    odb::dbBox_create $bpin $m9 {*}$box
    dict incr counts "M9 straps"
  }
  set all_m8 [concat [dict get $straps "$name M8"] [dict get $added "$name M8"]]
  set all_m9 [concat [dict get $straps "$name M9"] [dict get $added "$name M9"]]
  foreach lower $all_m8 {
    set lower_new [expr {$lower in [dict get $added "$name M8"]}]
    foreach upper $all_m9 {
      if {$lower_new || $upper in [dict get $added "$name M9"]} {
        grid_eco_via $swire M8-M9 $lower $upper counts
      }
    }
  }
}
dict for {what count} $counts {
  puts "grid eco: $count $what"
}
if {![dict exists $counts "M8 straps"] || ![dict exists $counts "M9 straps"] ||
    ![dict exists $counts M7-M8] || ![dict exists $counts M8-M9]} {
  grid_eco_fail "nothing of one kind was added: $counts"
}

# a test case can spoil the grid here (make grid-eco-selftest)
if {[info exists ::env(GRID_ECO_CASE)]} {
  source $::env(GRID_ECO_CASE)
}

# every shape of the floorplan's grid stays, and only M8, M9 and their vias are new
set after [grid_eco_shapes]
set old [dict create]
foreach shape $before {
  dict incr old $shape
}
foreach shape $after {
  if {[dict exists $old $shape] && [dict get $old $shape] > 0} {
    dict incr old $shape -1
  } elseif {[lindex $shape 1] ni {M7-M8 M8 M8-M9 M9}} {
    grid_eco_fail "new shape below M8: $shape"
  }
}
dict for {shape count} $old {
  if {$count} {
    grid_eco_fail "shape lost: $shape"
  }
}
puts "grid eco: [llength $before] shapes before, [llength $after] after, none lost or changed"

foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} result]} {
    grid_eco_fail "check_power_grid -net $name: $result"
  }
}

write_db $::env(GRID_ECO_OUTPUT)
puts "grid eco: wrote $::env(GRID_ECO_OUTPUT)"
