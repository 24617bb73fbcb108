# pin-row blockages (sourced by the placement stage before global placement)
# a partial blockage along each lane's north edge keeps that band at 30% cell density, so that the
# head-bus pins there keep room for their vias and first wires.
#
# Regions that hold merge p over lane p, as the floorplan plan gives it, were tried twice and
# dropped. Every merge takes a head bus from every lane, so with the merges spread the buses to
# the far lanes run up to 300 um: the timing-driven pass found 7,520 wires over the length limit
# (28,372 buffers) and a worst slack of -2.2 ns, and with the routability mode on it diverged
# (GPL-0305). Left free, at 40% target density, the placer keeps the merges near the middle of
# the strip, and the buses stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(1.08 * $dbu)}]
set pin_band [expr {int(4.32 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvs_lane"} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $halo}] \
    [$box xMax] [expr {[$box yMax] + $halo + $pin_band}]]
  $blockage setMaxDensity 30
  lappend ::placement_steering $blockage
}

# channels between the lanes
# the channels carry routing only: the page streams enter the lanes from the south, and the head
# buses leave them to the north. Left open, the placer ran a thread of merge cells down the middle
# channel, right under the strip's most crowded cut. A soft blockage keeps global placement out of
# each channel; repair and legalization may still use it. Alone it did not lower the global
# route's overflow (2,419 against 2,223 before it, top global route 6): the cut's capacity did
# (flow/kvs_top/floorplan.tcl, flow/kvs_top/pre_grt.tcl).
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
