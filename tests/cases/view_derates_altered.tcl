# the first setup constraint of the written view raised by 5 ps, as if the view were not the one
# that write_timing_model wrote: view_derate_inputs must stop
set lib_file $build/kvs_lane_$corner.lib
set file [open $lib_file]
set text [read $file]
close $file
set at [string first "timing_type : setup_rising;" $text]
if {$at < 0 || ![regexp -start $at -indices {values\("([-0-9.eE]+)"\)} $text -> range]} {
  error "view derates case: no setup constraint in $lib_file"
}
set value [string range $text {*}$range]
set text [string replace $text {*}$range [format %.5f [expr {$value + 5.0}]]]
set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "view derates case: a setup constraint from $value to [format %.5f [expr {$value + 5.0}]] ps"
