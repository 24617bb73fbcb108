# a logic cell far from the buffer moves half a site off its row's grid after the fill
proc rail_eco_case_after_fill {} {
  set block [ord::get_db_block]
  set moved [$block findInst ctrunk_regs]
  lassign [$moved getLocation] x y
  set status [$moved getPlacementStatus]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 27}] $y
  $moved setPlacementStatus $status
  puts "rail eco case: [$moved getName] moved from $x to [expr {$x + 27}]"
}
