set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# page pins south, all others north, clock at the north middle under the top's tap
set south {}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name eq "core_clk" || [$term getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match "page_*" $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set clock_x [expr {floor($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {[$die yMax] / double($dbu) - 0.096}]] -pin_size {0.024 0.192}
# the north pins stop 2 um short of the key memory, since only M5 is free over it and they need a
# horizontal escape
set north_end [expr {$die_width - 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$die yMax] - [$box yMax] < 5 * $dbu} {
    set north_end [expr {min($north_end, [$box xMin] / double($dbu) - 2)}]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:2-$north_end
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

