# merge regions and pin-row blockages (sourced by the placement stage before global placement)
# Each merge takes one head bus from every lane, so left alone the placer gathers all four in the
# middle of the strip, where global routing overflowed (47,226 at 40% density). As the floorplan
# plan gives it, merge p stands in the strip above lane p. The netlist is flat, so a merge's cells
# are its registers and the logic cones that reach them or leave them and meet no other merge.
# Global placement keeps every other cell out of a region, so the regions stop short of the
# register files' pin channels, which leaves the channels, the margins and the east end to the
# writer, the FIFO and the output stream. A partial blockage along each lane's
# north edge keeps that band at 30% cell density, so that the head-bus pins there keep room for
# their vias and first wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int(1.08 * $dbu)}]
set pin_band [expr {int(4.32 * $dbu)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvs_lane"} {
    regexp {u_lane(\d+)} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 4} {
  error "regions: expected 4 lanes, found [dict size $lanes]"
}

set boxes [dict create]
dict for {index lane} $lanes {
  set box [$lane getBBox]
  dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# cells of each merge: registers by name, then the cones through combinational cells
set owner [dict create]
dict for {index lane} $lanes {
  set prefix "g_merge\\\[$index\\\].u_merge."
  set front {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set owner [$inst getName] $index
      lappend front $inst
    }
  }
  if {[llength $front] < 100} {
    error "regions: merge $index has only [llength $front] registers named $prefix*"
  }
  # backward through drivers from the inputs, forward through loads from the outputs; clock and
  # scan pins are not followed
  foreach direction {backward forward} {
    set seen [dict create]
    set cells $front
    while {[llength $cells]} {
      set next {}
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
          set output [$iterm isOutputSignal]
          if {($direction eq "backward") == $output} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
          dict set seen [$net getName] 1
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] == $output} continue
            set cell [$other getInst]
            if {[is_stop $cell]} continue
            set name [$cell getName]
            if {[dict exists $owner $name]} {
              if {[dict get $owner $name] ne $index} {
                dict set owner $name shared
              }
              continue
            }
            dict set owner $name $index
            lappend next $cell
          }
        }
      }
      set cells $next
    }
  }
}

set regfile_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set regfile_west [expr {min($regfile_west, [[$inst getBBox] xMin])}]
  }
}
set regfile_west [expr {$regfile_west - int(12.0 * $dbu)}]

# the strip west of the register files is shared out evenly, so that merge p stands over lane p
# or just west of it. Global placement charges every region with the area of all fixed cells (the
# taps, about 1,000 um2), so a region narrower than this would overflow.
set strip_west [$core xMin]
set share [expr {($regfile_west - $strip_west) / 4}]
dict for {index lane} $lanes {
  lassign [dict get $boxes $index] x0 y0 x1 y1
  set west [expr {$strip_west + $index * $share}]
  set east [expr {$west + $share}]
  set region [odb::dbRegion_create $block "merge$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {$y1 + $halo}] $east [$core yMax]
  set group [odb::dbGroup_create $region "merge$index"]
  set members 0
  dict for {name merge} $owner {
    if {$merge eq $index} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  puts [format "regions: merge %d, %d cells, x %.2f to %.2f um" $index $members \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]

  set blockage [odb::dbBlockage_create $block $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $pin_band}]]
  $blockage setMaxDensity 30
  lappend ::placement_steering $blockage
}

