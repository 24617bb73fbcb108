# logic cells of the row moved, side by side, over every position within reach of the strap pairs
# that the ECO tries (the span from the farthest pair's reach to the nearest's, one buffer width
# more each side), so that no filler-only stretch is left
set window_west [expr {$search_west - $width}]
set window_east [expr {$search_east + $width}]
set cursor $window_west
set moved 0
foreach inst [$block getInsts] {
  if {$cursor >= $window_east} break
  set other [$inst getBBox]
  if {$inst eq $buffer || [$other yMin] != $bottom || [[$inst getMaster] isFiller] || [$other xMax] > $window_west - $width} continue
  $inst setPlacementStatus PLACED
  $inst setLocation $cursor $bottom
  set cursor [expr {$cursor + [$other xMax] - [$other xMin]}]
  incr moved
}
puts "rail eco case: $moved logic cells moved over [expr {$window_west / double($dbu)}] to [expr {$cursor / double($dbu)}] um"
if {$cursor < $window_east} {
  puts "rail eco case: too few logic cells in the row to cover the window"
}
