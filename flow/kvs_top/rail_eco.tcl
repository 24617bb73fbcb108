source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $::env(RAIL_ECO_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$block findInst ctrunk_macros]
if {$buffer eq "NULL"} {
  puts "RAIL ECO FAIL: no instance ctrunk_macros"
  exit 1
}
set box [$buffer getBBox]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]

# ctrunk_macros moves onto an M5 strap pair to the west, because where it stands the straps stop at
# the macro's halo and its current runs along the M1 and M2 rails
set pair_limit 3
set straps_of [dict create]
foreach name {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      if {[$shape yMin] > $bottom || [$shape yMax] < $top || [$shape xMax] > [$box xMin]} continue
      lappend found [list [$shape xMin] [$shape xMax]]
    }
  }
  if {![llength $found]} {
    puts "RAIL ECO FAIL: no $name strap on M5 west of ctrunk_macros"
    exit 1
  }
  dict set straps_of $name [lsort -unique -integer -decreasing -index 1 $found]
}
set pairs {}
for {set k 0} {$k < $pair_limit} {incr k} {
  set vdd [lindex [dict get $straps_of VDD] $k]
  set vss [lindex [dict get $straps_of VSS] $k]
  if {$vdd eq "" || $vss eq ""} break
  set pair_west [expr {min([lindex $vdd 0], [lindex $vss 0])}]
  set pair_east [expr {max([lindex $vdd 1], [lindex $vss 1])}]
  if {$pair_east - $pair_west > $width} {
    puts "RAIL ECO FAIL: the strap pair at [expr {$pair_west / double($dbu)}] um is wider than the buffer"
    exit 1
  }
  lappend pairs [list $pair_west $pair_east]
}

# the row under the buffer, since rows are cut at the macros' halos
set row NULL
foreach candidate [$block getRows] {
  set row_box [$candidate getBBox]
  if {[$row_box yMin] == $bottom && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
    set row $candidate
  }
}
if {$row eq "NULL"} {
  puts "RAIL ECO FAIL: no row holds ctrunk_macros"
  exit 1
}
set site [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set row_east [[$row getBBox] xMax]
proc rail_eco_centred {pair origin site width} {
  lassign $pair pair_west pair_east
  return [expr {$origin + round((($pair_west + $pair_east) / 2.0 - $width / 2.0 - $origin) / $site) * $site}]
}
set centred [rail_eco_centred [lindex $pairs 0] $origin $site $width]
# the span that the search can reach, for the test cases
set search_west [expr {[rail_eco_centred [lindex $pairs end] $origin $site $width] - 2 * $width - 2 * $site}]
set search_east [expr {$centred + 3 * $width + 2 * $site}]

# a test case can put cells in the way here, or define rail_eco_case_after_fill (make rail-eco-selftest)
if {[info exists ::env(RAIL_ECO_CASE)]} {
  source $::env(RAIL_ECO_CASE)
}

# the cells of the row that overlap [x, x + width), the buffer itself left out
proc rail_eco_overlaps {block buffer bottom x width} {
  set found {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $buffer || [$other yMin] != $bottom || [$other xMax] <= $x || [$other xMin] >= $x + $width} continue
    lappend found $inst
  }
  return $found
}

# filler-only positions near each pair, nearest pair and position first
set reach $width
set target ""
set fillers {}
set tried 0
foreach pair $pairs {
  lassign $pair pair_west pair_east
  set centred [rail_eco_centred $pair $origin $site $width]
  puts "rail eco: strap pair at [expr {$pair_west / double($dbu)}] to [expr {$pair_east / double($dbu)}] um, centred target [expr {$centred / double($dbu)}] um"
  set candidates {}
  for {set x [expr {$centred - 2 * $width - $site * 2}]} {$x <= $centred + 2 * $width + $site * 2} {incr x $site} {
    if {$x < $origin || $x + $width > $row_east} continue
    if {$x + $width < $pair_west - $reach || $x > $pair_east + $reach} continue
    lappend candidates [list [expr {abs($x - $centred)}] $x]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set x [lindex $candidate 1]
    incr tried
    set cells [rail_eco_overlaps $block $buffer $bottom $x $width]
    set blocker ""
    foreach inst $cells {
      if {![[$inst getMaster] isFiller]} {
        set blocker $inst
        break
      }
    }
    if {$blocker ne ""} {
      puts "rail eco: [expr {$x / double($dbu)}] um taken by [$blocker getName] ([[$blocker getMaster] getName])"
      continue
    }
    set target $x
    set fillers $cells
    break
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  puts "RAIL ECO FAIL: logic cells stand at every position within [expr {$reach / double($dbu)}] um of the [llength $pairs] nearest strap pairs ($tried tried)"
  exit 1
}
set gap [expr {max(0, max($pair_west - ($target + $width), $target - $pair_east))}]
puts "rail eco: ctrunk_macros from [expr {[$box xMin] / double($dbu)}] to [expr {$target / double($dbu)}] um, [expr {$gap / double($dbu)}] um from the strap pair"

# move and route again
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental -allow_congestion
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
$buffer setLocation $target [lindex [$buffer getLocation] 1]
$buffer setPlacementStatus $status

# SLVT flavor, because the move adds wire to the register files' clock and cuts the write data's
# hold at FF to under 1 ps. The write data has over 550 ps of setup to spare
set master [[$buffer getMaster] getName]
if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
  puts "RAIL ECO FAIL: ctrunk_macros is $master, not an LVT or RVT cell"
  exit 1
}
set faster [[ord::get_db] findMaster ${stem}SL]
if {$faster eq "NULL"} {
  puts "RAIL ECO FAIL: no master ${stem}SL"
  exit 1
}
$buffer swapMaster $faster
puts "rail eco: ctrunk_macros from $master to ${stem}SL"

set nets {}
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "rail eco: [llength $fillers] fillers removed, nets routed again: [join $nets {, }]"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $::env(RAIL_ECO_REPORTS)/rail_eco_drc.rpt

# fill the vacated sites
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
if {[info commands rail_eco_case_after_fill] ne ""} {
  rail_eco_case_after_fill
}
if {[catch {check_placement -verbose} result]} {
  puts "RAIL ECO FAIL: check_placement: $result"
  exit 1
}
set violations [detailed_route_num_drvs]
if {$violations} {
  puts "RAIL ECO FAIL: $violations routing violations left"
  exit 1
}

write_db $::env(RAIL_ECO_OUTPUT)
puts "rail eco: wrote $::env(RAIL_ECO_OUTPUT)"
