source $::env(PROJECT_HOME)/flow/common/checks.tcl

# technology, cells and memories
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
source $::env(PROJECT_HOME)/flow/common/libraries.tcl

read_verilog $build/synth.v
link_design kvs_lane
source $platform/setRC.tcl
read_checked_sdc $::env(PROJECT_HOME)/constraints/kvs_lane/func.sdc

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 4} {
  error "expected 4 memories in the lane, found [llength $macros]"
}

# lane outline
# frozen with the RTL (design specification, Lane and die size), on the site, row and M4 and M5
# track grids so that copies of the lane keep every grid of the top
set width 85.536
set height 146.880
set margin 1.08
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set used [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "lane: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {100 * $used}]]

# memories
# every memory stands on the 2.16 um grid where rows and M4 tracks meet, because off it half of its
# M4 pins fall between tracks
set ways {}
set queue_key {}
set queue_locator {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    lappend queue_key $inst
  } elseif {[string match "*u_table*" $name]} {
    lappend ways $inst
  } else {
    lappend queue_locator $inst
  }
}
if {[llength $ways] != 2 || [llength $queue_key] != 1 || [llength $queue_locator] != 1} {
  error "memories not recognized: ways [llength $ways], key [llength $queue_key], locator [llength $queue_locator]"
}
set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]

# table ways west, pins facing east
set y [snap_up $core_bottom 2.16]
foreach inst $ways {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set y [snap_up [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}] 2.16]
}

# queue memories east, key memory on top
set key_master [[lindex $queue_key 0] getMaster]
set key_x [snap_down [expr {$core_right - [$key_master getWidth] / double($dbu)}] 0.054]
set key_y [snap_down [expr {$core_top - [$key_master getHeight] / double($dbu)}] 2.16]
place_macro -macro_name [[lindex $queue_key 0] getName] -location [list $key_x $key_y] -orientation R0 -exact
set locator_master [[lindex $queue_locator 0] getMaster]
set locator_x [snap_down [expr {$core_right - [$locator_master getWidth] / double($dbu)}] 0.054]
set locator_y [snap_down [expr {$key_y - [$locator_master getHeight] / double($dbu)}] 2.16]
place_macro -macro_name [[lindex $queue_locator 0] getName] -location [list $locator_x $locator_y] -orientation R0 -exact

foreach inst $macros {
  $inst setPlacementStatus LOCKED
}
check_macros $macros

# taps and keep-outs
# rows stop 5 um short of the memories' sides, so that each row end lies within 1.8 um of an M5 strap.
# with 2 um, a clock buffer at a row end 2.9 um from its strap dropped 0.58% of VDD. the 2 um above
# and below leave room for hold buffers on the memory pins
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 5 \
  -halo_width_y 2

source $::env(PROJECT_HOME)/flow/kvs_lane/pins.tcl

write_db $build/2_floorplan.odb
