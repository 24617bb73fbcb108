# Merge regions and pin-row blockages (sourced by the placement stage before global placement)
# Each merge takes one head bus from every lane, so left alone the placer gathers all four in the
# middle of the strip, where the router then overflows (top global route, first run). As the
# floorplan plan gives it, merge p stands in the strip above lane p: the registers of each merge are
# held to an inclusive region over its lane and half of each neighbouring channel, and its logic
# follows them. A partial blockage along each lane's north edge keeps that band at 30% cell density,
# so that the head-bus pins there keep room for their vias and first wires.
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

dict for {index lane} $lanes {
  lassign [dict get $boxes $index] x0 y0 x1 y1
  # half of each neighbouring channel; the outer lanes reach the core edge
  set west [expr {$index == 0 ? [$core xMin] : ($x0 + [lindex [dict get $boxes [expr {$index - 1}]] 2]) / 2}]
  set east [expr {$index == 3 ? [$core xMax] : ($x1 + [lindex [dict get $boxes [expr {$index + 1}]] 0]) / 2}]
  set region [odb::dbRegion_create $block "merge$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {$y1 + $halo}] $east [$core yMax]
  set group [odb::dbGroup_create $region "merge$index"]
  set members 0
  set prefix "g_merge\\\[$index\\\].u_merge."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 100} {
    error "regions: merge $index has only $members registers named $prefix*"
  }
  puts [format "regions: merge %d, %d registers, x %.2f to %.2f um" $index $members \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]

  set blockage [odb::dbBlockage_create $block $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $pin_band}]]
  $blockage setMaxDensity 30
}

# the regions only steer global placement. Legalization and repair keep no regions, because the
# buffers that repair adds join no group and would find no rows in the strip.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "regions: released after global placement"
}
