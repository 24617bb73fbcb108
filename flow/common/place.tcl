source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
read_db $build/4_scan.odb
source $platform/setRC.tcl
# scan_en and test_mode stay free here, so that repair buffers the scan enable and sees shift paths
read_checked_sdc $::env(PROJECT_HOME)/constraints/$level/flow.sdc

# entry checks
check_macros [block_macros]
check_supplies
check_constrained

# approved cells only
set dont_use_file [open $::env(KIT_DIR)/dont_use.txt]
set_dont_use [read $dont_use_file]
close $dont_use_file

# placement blockages
# removed before legalization, whose row check takes a partial blockage for a full one
set ::placement_steering {}
set regions $::env(PROJECT_HOME)/flow/$level/regions.tcl
if {[file exists $regions]} {
  source $regions
}

proc release_steering {} {
  foreach blockage $::placement_steering {
    odb::dbBlockage_destroy $blockage
  }
  puts "placement: blockages released after global placement"
}

# global placement
# a first pass without pins orders the pins by where their cells land. The top spreads at 40%,
# since at the lane's density the placer packed the merges together and global routing overflowed
set density [dict get {kvs_lane 0.60 kvs_top 0.40} $level]
global_placement -skip_io -density $density
source $::env(PROJECT_HOME)/flow/$level/pins.tcl
set ::scan_chain_last {}
set port_registers $::env(PROJECT_HOME)/flow/$level/port_registers.tcl
if {[file exists $port_registers]} {
  source $port_registers
  place_port_registers
}
# the scan chains are stitched again in the order the cells landed, before the timing-driven pass
source $::env(PROJECT_HOME)/flow/common/scan_stitch.tcl
stitch_by_location $level
global_placement -timing_driven -routability_driven -density $density
release_steering
if {[file exists $port_registers]} {
  release_port_registers
}
write_db $build/5_1_global_place.odb

# electrical repair and legal placement
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# timing at the slow corner
estimate_parasitics -placement
set report [open $build/5_place_timing.rpt w]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
}
dict for {clock slack} $worst {
  puts $report [format "%s: worst setup slack %.1f ps" $clock $slack]
}
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/5_place_paths.rpt
report_tns
report_wns
report_design_area
puts [exec cat $build/5_place_timing.rpt]

write_db $build/5_place.odb
