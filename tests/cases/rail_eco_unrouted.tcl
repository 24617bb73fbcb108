# the detailed router stopped after its first pass (-droute_end_iter 0), which left 10 violations on
# top route 12's database (the real stage needed a second pass, and -droute_end_iter 1 gives both),
# so that the ECO's check of the violations left must fail
rename detailed_route rail_eco_case_detailed_route
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index < 0} {
    error "rail eco case: detailed_route was called without -droute_end_iter"
  }
  set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 0]
  puts "rail eco case: detailed_route $args"
  rail_eco_case_detailed_route {*}$args
}
