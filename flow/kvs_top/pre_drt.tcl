set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvs_lane"} {
    set box [$inst getBBox]
    lappend lane_tops [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# stripe ends above the lanes
# the router cannot clear the violations between the lanes' M5 pin escapes and the M5 stripe ends
# just above them, so each such stripe is cut back to 0.06 um below the first row
set row_gap [expr {round(1.08 * $dbu)}]
set below_row [expr {round(0.06 * $dbu)}]
set cut 0
set vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    # edits are collected first and applied after, so that no destroyed shape is read again
    set stripes {}
    set doomed [dict create]
    set boxes [$swire getWires]
    foreach box $boxes {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      foreach lane $lane_tops {
        lassign $lane x0 x1 top
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $top && [$box yMin] < $top + $row_gap} {
          set new_bottom [expr {$top + $row_gap - $below_row}]
          lappend stripes [list $box $new_bottom]
          # the via to the M6 stripe along the lanes' edge goes too, and that stripe keeps its vias
          # to M7
          foreach other $boxes {
            if {[$other isVia] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
                && [$other yMin] >= [$box yMin] && [$other yMax] <= $new_bottom} {
              dict set doomed $other 1
            }
          }
          break
        }
      }
    }
    foreach via [dict keys $doomed] {
      odb::dbSBox_destroy $via
      incr vias
    }
    foreach edit $stripes {
      lassign $edit box new_bottom
      set layer [$box getTechLayer]
      set coords [list [$box xMin] $new_bottom [$box xMax] [$box yMax]]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$coords $shape
      incr cut
    }
  }
}
if {$cut == 0} {
  error "pre_drt: no M5 stripe end found above the lanes"
}
puts [format "pre_drt: %d M5 stripe ends (and %d vias to M6) above the lanes cut back to %.2f um above the lanes" \
  $cut $vias [expr {($row_gap - $below_row) / double($dbu)}]]
foreach name {VDD VSS} {
  check_power_grid -net $name
}
