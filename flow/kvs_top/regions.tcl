set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(1.08 * $dbu)}]
set pin_band [expr {int(4.32 * $dbu)}]

# pin bands
# each lane's north pin band is held to 30% cell density, so that the head-bus pins keep room for
# their vias and first wires
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvs_lane"} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $halo}] \
    [$box xMax] [expr {[$box yMax] + $halo + $pin_band}]]
  $blockage setMaxDensity 30
  lappend ::placement_steering $blockage
}

# channels between the lanes
# a soft blockage keeps global placement out of each channel, which carries routing only, and
# repair and legalization may still use it
set lane_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "kvs_lane" ? [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
    [[$inst getBBox] xMax] [[$inst getBBox] yMax]] : [continue]}
}]]
for {set i 0} {$i < [llength $lane_boxes] - 1} {incr i} {
  lassign [lindex $lane_boxes $i] x0 y0 x1 y1
  lassign [lindex $lane_boxes [expr {$i + 1}]] nx0
  set blockage [odb::dbBlockage_create $block $x1 $y0 $nx0 [expr {$y1 + $halo}]]
  $blockage setSoft
  lappend ::placement_steering $blockage
}
puts "regions: [llength $::placement_steering] placement blockages"
