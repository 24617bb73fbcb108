# the first clock-to-output arc of the written view raised by 5 ps, as if the view were not the one
# that write_timing_model wrote: view_min_output_arcs must stop
set lib_file $build/kvs_lane_$corner.lib
set file [open $lib_file]
set text [read $file]
close $file
set at [string first "timing_type : rising_edge;" $text]
if {$at < 0 || ![regexp -start $at -indices {cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)} $text -> range]} {
  error "view min arcs case: no clock-to-output arc in $lib_file"
}
set values [split [string range $text {*}$range] ","]
set raised [join [lmap value $values {format %.5f [expr {[string trim $value] + 5.0}]}] ","]
set text [string replace $text {*}$range $raised]
set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "view min arcs case: a clock-to-output arc raised by 5 ps: $raised"
