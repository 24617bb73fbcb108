set mode $::env(VIEWS_CHECK_MODE)
if {$mode eq "layout"} {
  # the libraries of the sessions that wrote the views
  source $::env(PROJECT_HOME)/flow/common/libraries.tcl
  read_db $::env(VIEWS_CHECK_DATABASE).odb
  read_spef $::env(VIEWS_CHECK_DATABASE).spef
} elseif {$mode eq "view"} {
  define_corners $::env(CORNERS)
  read_liberty $::env(VIEWS_CHECK_TOP_LIB)
  read_verilog $::env(VIEWS_CHECK_NETLIST)
  link_design $::env(VIEWS_CHECK_MODULE)_wrapper
} else {
  error "views check: unknown mode $mode"
}
read_sdc $::env(VIEWS_CHECK_SDC)

# worst setup and hold slack at each port
set out [open $::env(VIEWS_CHECK_OUT) w]
foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
  foreach port $ports {
    set row [list $direction [get_full_name $port]]
    foreach side {max min} {
      set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      lappend row [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $out [join $row "\t"]
  }
}
close $out
puts "views check: wrote $::env(VIEWS_CHECK_OUT)"
