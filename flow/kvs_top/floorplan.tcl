source $::env(PROJECT_HOME)/flow/common/checks.tcl

# technology, cells, memories and the hardened lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_DIR)/kvs_lane.lef
source $::env(PROJECT_HOME)/flow/common/libraries.tcl

read_verilog $build/synth.v
link_design kvs_top
source $platform/setRC.tcl
read_checked_sdc $::env(PROJECT_HOME)/constraints/kvs_top/func.sdc

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "kvs_lane" ? $inst : [continue]}}]]
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}}]]
if {[llength $lanes] != 4 || [llength $regfiles] != 3} {
  error "expected 4 lanes and 3 register files, found [llength $lanes] and [llength $regfiles]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# outline
# lane origins stay on the top's row and track grid (2.16 um up, 0.432 um across), which rounds the
# channel to 8.208 um and the south margin to 6.48 um
set grid_x 0.432
set grid_y 2.16
set margin 1.08
set south_margin 6.48
set channel [snap_up 8.0 $grid_x]
# frozen with the RTL (design specification, Lane and die size)
set height 218.160
set width 436.320
set strip [expr {$height - $south_margin - $lane_height}]
if {$strip < 60.0} {
  error "floorplan: the lane leaves a strip of only $strip um under the fixed outline"
}
set row_width [expr {4 * $lane_width + 3 * $channel}]
set west_margin [snap_down [expr {($width - $row_width) / 2}] $grid_x]
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set strip_bottom [expr {$south_margin + $lane_height}]
puts [format "top: die %.3f x %.3f um, lanes %.3f x %.3f um, channel %.3f um, strip %.3f um, west margin %.3f um" \
  $width $height $lane_width $lane_height $channel [expr {$height - $strip_bottom}] $west_margin]

# lanes, west to east
set x $west_margin
foreach inst $lanes {
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0 -exact
  set x [expr {$x + $lane_width + $channel}]
}

# register files
# on the 2.16 um grid so that their M4 pins lie on tracks, each with a 10 um pin channel to its west
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set pin_channel 10.0
set x $core_right
foreach inst [lreverse $regfiles] {
  set x [expr {$core_left + [snap_down [expr {$x - $regfile_width - $core_left}] 0.054]}]
  set y [snap_down [expr {$core_top - $regfile_height}] 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x - $pin_channel}]
}

foreach inst [concat $lanes $regfiles] {
  $inst setPlacementStatus LOCKED
}
check_macros [concat $lanes $regfiles]

# taps and keep-outs
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source $::env(PROJECT_HOME)/flow/kvs_top/pins.tcl

write_db $build/2_floorplan.odb
