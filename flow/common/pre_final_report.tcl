# M8 and M9 take the extraction rules' sheet resistances, since the platform gives them none and
# the power-grid analysis stops without them (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# a repair buffer on an output port leaves the old net with the port's name, which the written
# netlist then drives twice, so such nets are renamed
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set shadow [$block findNet [$bterm getName]]
  if {$shadow ne "NULL" && $shadow ne [$bterm getNet]} {
    $shadow rename "[$bterm getName]_driver"
    puts "pre_final_report: net [$bterm getName] renamed, the port is on [[$bterm getNet] getName]"
  }
}
