# a logic cell of the row moved onto the buffer's target
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {$inst ne $buffer && [$other yMin] == $bottom && ![[$inst getMaster] isFiller] && [$inst getName] ne "ctrunk_macros"
      && [$other xMax] < $target} {
    $inst setPlacementStatus PLACED
    $inst setLocation $target $bottom
    return
  }
}
