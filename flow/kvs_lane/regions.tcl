set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# north pin band
# global placement holds the band below the north pins to 40% density, so that about 1,000 pins
# keep room for their first wires and vias
set band [expr {int(5.4 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]
$blockage setMaxDensity 40
set ::placement_steering [list $blockage]
puts "regions: north pin band of 5.4 um held to 40% density"
