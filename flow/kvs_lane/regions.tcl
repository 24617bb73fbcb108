# pin-row blockage (sourced by the placement stage before global placement)
# about 1,000 merge and progress pins leave on the north edge, and the router overflowed in the
# band below them (first lane global route). Global placement holds the cells there to 40%
# density, so that the pins keep room for their first wires and vias. The blockage is removed
# before legalization, whose row check takes a partial blockage for a full one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {int(5.4 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]
$blockage setMaxDensity 40
set ::placement_steering [list $blockage]
puts "regions: north pin band of 5.4 um held to 40% density"
