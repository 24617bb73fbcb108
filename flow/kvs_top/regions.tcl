# pin-row blockages (sourced by the placement stage before global placement)
# a partial blockage along each lane's north edge keeps that band at 30% cell density, so that the
# head-bus pins there keep room for their vias and first wires. Regions for the merges were tried
# and dropped: global placement keeps every other cell out of a region, and with the strip shared
# out among the merges the rest of the logic was pushed into the channels.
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
  set blockage [odb::dbBlockage_create $block $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $pin_band}]]
  $blockage setMaxDensity 30
  lappend ::placement_steering $blockage
}

