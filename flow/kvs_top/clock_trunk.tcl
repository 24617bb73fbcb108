# The top's own core_clk trunk (sourced before the clock tree; its procedures run on both sides)
#
# The plan's clock: core_clk enters at the northwest corner, and a balanced trunk runs from the pin
# into the strip and along it to the middle, where an H splits it to four taps, one above each
# lane's clock pin. The top's own registers and the FIFO's write clocks hang on the same trunk
# behind a chain of buffers that delays them to the lanes' inner insertion.
#
# The stock tree clocked the lanes' pins at 350 to 400 ps and the top's registers at 700 to 850 ps
# (top clock tree at 58.32 um), against at most 595 ps from the pin to every core register and
# 100 ps of skew across lanes and top. Giving the tree builder only the register branch's nets
# (-clk_nets) left the clock gates' registers without a tree (192 registers on one gate, 776 ps of
# slew), so the builder gets the whole clock with the lanes taken off instead:
#
# trunk::prepare before the tree: takes any buffers off both clocks, leaves the lanes' clock pins
#                open, and puts the top's registers and macros behind one root buffer in the middle
#                of the strip; the stock tree builder then builds and balances that branch, gated
#                registers included, and whatever it puts between the pin and the root
# trunk::build   after the tree: removes what the builder put between the pin and the root, places
#                the trunk, the H and the lanes' taps, and a delay chain from the H's middle to the
#                register branch's root
# trunk::balance lengthens or shortens the chain until the top's registers sit, on average, at the
#                middle of the lanes' inner insertion (the lane view's clock-tree path arcs, slow
#                corner, placement parasitics)

namespace eval trunk {
  variable prefix ctrunk
  # drivers: a small buffer at the pin (the port's driver sees its input), SLVT buffers along
  # the trunk (no flop, latch or clock gate is SLVT; buffers may be), LVT in the delay chain
  variable pin_master BUFx12f_ASAP7_75t_SL
  variable trunk_master BUFx16f_ASAP7_75t_SL
  variable tap_master BUFx12f_ASAP7_75t_SL
  variable delay_master BUFx4_ASAP7_75t_L
  variable root_master BUFx12_ASAP7_75t_L
  variable chain {}
  variable lane_pins {}
  variable regs_net core_clk_regs
  variable last {}
}

proc trunk::block {} {
  return [ord::get_db_block]
}

proc trunk::um {value} {
  return [expr {round($value * [[trunk::block] getDbUnitsPerMicron])}]
}

proc trunk::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk: no master $name"
  }
  return $master
}

# the clock's sinks behind the port, with every buffer between them removed
proc trunk::strip_buffers {port {stop {}}} {
  set block [trunk::block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "trunk: no port $port"
  }
  set root [$bterm getNet]
  set sinks {}
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && $inst ni $stop} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        error "trunk: inverter [$inst getName] on the $port network"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $root && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  puts "trunk: $port: [llength $buffers] buffers removed, [llength $sinks] sinks"
  return [list $root $sinks]
}

# a placed instance on the row under (x, y), in that row's orientation; the detailed placer
# legalizes it with the rest
proc trunk::place {name master x y} {
  set block [trunk::block]
  set inst [odb::dbInst_create $block [trunk::master $master] $name]
  set px [trunk::um $x]
  set py [trunk::um $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py >= [$box yMin] && $py < [$box yMax] && $px >= [$box xMin] && $px < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set sx [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $sx [$box yMin]
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "trunk: no row under $name at ($x, $y)"
}

proc trunk::net {name} {
  set net [odb::dbNet_create [trunk::block] $name]
  if {$net eq "NULL"} {
    error "trunk: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

proc trunk::buffer {name master x y in} {
  variable prefix
  variable last
  set inst [trunk::place ${prefix}_$name $master $x $y]
  set last $inst
  [$inst findITerm A] connect $in
  set out [trunk::net ${prefix}_${name}_o]
  [$inst findITerm Y] connect $out
  return $out
}

# before the tree: the placement's buffers come off both clocks, the lanes' clock pins are left
# open, and the top's registers and the FIFO's write clocks move to one net behind a root buffer in
# the middle of the strip, which the tree builder then treats as the whole core_clk tree
proc trunk::prepare {} {
  variable regs_net
  variable root_master
  set block [trunk::block]
  lassign [trunk::strip_buffers core_clk] root sinks
  lassign [trunk::strip_buffers dma_clk] dma_root dma_sinks
  foreach iterm $dma_sinks {
    $iterm connect $dma_root
  }
  set regs {}
  set lanes 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "kvs_lane"} {
      incr lanes
    } else {
      lappend regs $iterm
    }
  }
  if {$lanes != 4} {
    error "trunk: $lanes lane clock pins on core_clk, expected 4"
  }
  lassign [trunk::geometry] pin_x pin_y lane_x edge
  set center [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2.0}]
  set net [trunk::buffer regs $root_master $center [expr {$edge + 16.0}] $root]
  $net rename $regs_net
  foreach iterm $regs {
    $iterm connect $net
  }
  global_connect
  puts "trunk: [llength $regs] registers and macros on $regs_net behind [trunk::prefixed regs], lanes left open for the trunk"
}

proc trunk::prefixed {name} {
  variable prefix
  return ${prefix}_$name
}

# the pin's centre, the lanes' clock pins (west to east) and their north edge, in um
proc trunk::geometry {} {
  set block [trunk::block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kvs_lane"} {
      lappend lanes [$inst findITerm core_clk]
    }
  }
  set lane_x {}
  set lane_y {}
  foreach iterm $lanes {
    set box [$iterm getBBox]
    lappend lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend lane_y [expr {[$box yMax] / double($dbu)}]
  }
  set order [lsort -real -indices $lane_x]
  set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
  set pin_box [$pin getBBox]
  return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$pin_box yMin] / double($dbu)}] [lmap i $order {lindex $lane_x $i}] \
    [tcl::mathfunc::max {*}$lane_y] [lmap i $order {lindex $lanes $i}]]
}

# after the tree: whatever the tree builder put between the pin and the register branch's root
# comes off, and the trunk, the H, the lanes' taps and the register branch's delay chain go in
proc trunk::build {} {
  variable pin_master
  variable trunk_master
  variable tap_master
  variable delay_master
  variable chain
  variable lane_pins
  variable last
  set block [trunk::block]
  set regs_root [$block findInst [trunk::prefixed regs]]
  if {$regs_root eq "NULL"} {
    error "trunk: no [trunk::prefixed regs]: trunk::prepare did not run before the tree"
  }
  lassign [trunk::strip_buffers core_clk [list $regs_root]] root sinks
  if {[llength $sinks] != 1} {
    error "trunk: [llength $sinks] sinks between core_clk and [trunk::prefixed regs], expected the branch's root alone"
  }
  lassign [trunk::geometry] pin_x pin_y lane_x edge lanes
  foreach iterm $lanes {
    if {[$iterm getNet] ne "NULL"} {
      error "trunk: lane clock pin [[$iterm getInst] getName] is already connected"
    }
  }
  set center [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2.0}]
  set west [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2.0}]
  set east [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2.0}]
  # the H runs 12 um above the lanes' north edge, clear of the pin band
  set h_y [expr {$edge + 12.0}]

  # from the pin down to the H's row and east to its middle, at most 90 um a stage
  set net [trunk::buffer pin $pin_master [expr {$pin_x + 1.0}] [expr {$pin_y - 3.0}] $root]
  set down [expr {$pin_y - $h_y}]
  set run [expr {$down + ($center - $pin_x)}]
  set stages [expr {max(1, int(ceil($run / 90.0)) - 1)}]
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$run * $i / ($stages + 1.0)}]
    if {$along <= $down} {
      set x $pin_x
      set y [expr {$pin_y - $along}]
    } else {
      set x [expr {$pin_x + $along - $down}]
      set y $h_y
    }
    set net [trunk::buffer run$i $trunk_master $x $y $net]
  }
  set middle [trunk::buffer middle $trunk_master $center $h_y $net]

  # the H: one driver to each half, and a tap 6 um above each lane's pin, so that the lane's own
  # tree sees a sharp edge (the lane's view gives its inner insertion for a sharp edge only)
  foreach side {west east} x [list $west $east] pair {{0 1} {2 3}} {
    set half [trunk::buffer $side $trunk_master $x $h_y $middle]
    foreach i $pair {
      set tap [trunk::buffer lane$i $tap_master [lindex $lane_x $i] [expr {$edge + 6.0}] $half]
      [lindex $lanes $i] connect $tap
    }
  }
  set lane_pins [lmap iterm $lanes {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]

  # the register branch: a delay chain from the middle to the branch's root
  set chain {}
  set net $middle
  for {set i 0} {$i < 2} {incr i} {
    set net [trunk::buffer delay$i $delay_master [expr {$center + 2.0 + $i}] [expr {$h_y + 2.0}] $net]
    lappend chain $last
  }
  [$regs_root findITerm A] connect $net
  global_connect
  puts [format "trunk: pin (%.1f, %.1f), H at y %.1f from x %.1f to %.1f about %.1f, %d run stages, lanes at x %s" \
    $pin_x $pin_y $h_y $west $east $center $stages [join [lmap x $lane_x {format %.1f $x}] ", "]]
}

# the lane's inner insertion at the slow corner, from its view's clock-tree path arcs
proc trunk::lane_insertion {} {
  set path $::env(LANE_DIR)/kvs_lane_slow.lib
  set file [open $path]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "trunk: no ${kind}_clock_tree_path rise arc in $path"
    }
    lappend values $value
  }
  return $values
}

proc trunk::arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc trunk::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the top's register clock pins (the lanes and the FIFO's macros aside)
proc trunk::register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "is_clock==1"] {
    set inst [get_name [get_cells -of_objects $pin]]
    if {[string match u_lane* $inst] || [string match *u_macro $inst]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "trunk: no top register clock pins on core_clk"
  }
  return $pins
}

proc trunk::extend {} {
  variable chain
  variable delay_master
  variable prefix
  set block [trunk::block]
  set end [lindex $chain end]
  set y_pin [$end findITerm Y]
  set regs [$y_pin getNet]
  set index [llength $chain]
  while {[$block findInst ${prefix}_delay$index] ne "NULL"} {
    incr index
  }
  set box [$end getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set inst [trunk::place ${prefix}_delay$index $delay_master \
    [expr {[$box xMax] / double($dbu) + 0.2}] [expr {[$box yMin] / double($dbu) + 0.1}]]
  set net [trunk::net ${prefix}_delay${index}_i]
  $y_pin disconnect
  $y_pin connect $net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $regs
  lappend chain $inst
}

proc trunk::shorten {} {
  variable chain
  if {[llength $chain] < 2} {
    error "trunk: the delay chain cannot be shortened below one stage"
  }
  set end [lindex $chain end]
  set before [lindex $chain end-1]
  set regs [[$end findITerm Y] getNet]
  set between [[$end findITerm A] getNet]
  foreach iterm [$end getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $end
  [$before findITerm Y] disconnect
  odb::dbNet_destroy $between
  [$before findITerm Y] connect $regs
  set chain [lrange $chain 0 end-1]
}

# after the tree: the top's registers to the middle of the lanes' inner insertion, one chain
# stage at a time (slow corner, placement parasitics)
proc trunk::balance {} {
  variable chain
  variable lane_pins
  if {![llength $chain] || [llength $lane_pins] != 4} {
    error "trunk: balance needs the trunk from trunk::build in this session"
  }
  lassign [trunk::lane_insertion] inner_min inner_max
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set lanes [trunk::arrivals [get_pins $lane_pins]]
    set regs [trunk::arrivals [trunk::register_pins]]
    set target [expr {[trunk::mean $lanes] + ($inner_min + $inner_max) / 2.0}]
    set stage [expr {[get_property [get_pins [get_name [get_cells [[lindex $chain end] getName]]]/Y] arrival_max_rise] \
      - [get_property [get_pins [get_name [get_cells [[lindex $chain end] getName]]]/A] arrival_max_rise]}]
    set offset [expr {$target - [trunk::mean $regs]}]
    puts [format "trunk: round %d: lane pins %.1f to %.1f ps, lanes' registers %.1f to %.1f, top registers %.1f to %.1f (mean %.1f, target %.1f), %d chain stages of %.1f ps" \
      $round [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] \
      [expr {[tcl::mathfunc::min {*}$lanes] + $inner_min}] [expr {[tcl::mathfunc::max {*}$lanes] + $inner_max}] \
      [tcl::mathfunc::min {*}$regs] [tcl::mathfunc::max {*}$regs] [trunk::mean $regs] $target [llength $chain] $stage]
    if {$offset > $stage / 2.0} {
      trunk::extend
    } elseif {$offset < -$stage / 2.0 && [llength $chain] > 1} {
      trunk::shorten
    } else {
      return
    }
  }
  error "trunk: the register branch did not settle in 40 rounds"
}
