set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# page streams south, each under its lane
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "kvs_lane"} continue
  regexp {u_lane(\d+)} [$lane getName] -> index
  set box [$lane getBBox]
  set names [lmap term [$block getBTerms] {
    expr {[string match "page${index}_*" [$term getName]] ? [$term getName] : [continue]}
  }]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {[$box xMin] / double($dbu) + 2}]-[expr {[$box xMax] / double($dbu) - 2}]
}

# output stream and DMA pins east beside the strip, test pins north
set east {dma_rst_n out_tready}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || [string match "page*" $name]} continue
  if {[string match "out_*" $name]} {
    lappend east $name
  } elseif {$name ni {core_clk dma_clk core_rst_n dma_rst_n}} {
    lappend north $name
  }
}
set strip_bottom 0.0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] eq "kvs_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$lane getBBox] yMax] / double($dbu))}]
  }
}
set_io_pin_constraint -pin_names $east -region right:$strip_bottom-*
set_io_pin_constraint -pin_names $north -region top:40-*
set_io_pin_constraint -pin_names core_rst_n -region top:0-20

# clocks, core_clk at the northwest corner
set clock_x [expr {floor(10.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192}
set dma_y [expr {floor(($die_height - 18.0) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name dma_clk -layer M6 -location [list [expr {$die_width - 0.096}] $dma_y] -pin_size {0.192 0.032}
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
