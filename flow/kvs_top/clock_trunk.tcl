namespace eval trunk {
  variable prefix ctrunk
  # the pin buffer is small because the port's driver sees its input. SLVT is barred for flops,
  # latches and clock gates only, so the trunk may use it
  variable pin_master BUFx12f_ASAP7_75t_SL
  variable trunk_master BUFx16f_ASAP7_75t_SL
  variable tap_master BUFx12f_ASAP7_75t_SL
  variable delay_master BUFx4_ASAP7_75t_L
  variable root_master BUFx12_ASAP7_75t_L
  variable chains [dict create]
  variable lane_pins {}
  variable regs_net core_clk_regs
  variable last {}
  # registers west of the dense block get a branch of their own, or the tree builder feeds them
  # from a buffer far to the east
  variable west_limit 250.0
  # the register files' write clocks stay off the tree builder's net, where it balances a macro
  # tree against the registers and delays theirs. They join the registers' tree once it stands
  variable macro_pins {}
  variable macro_master BUFx8_ASAP7_75t_L
  # the top's registers aim at the lanes' mean arrival. The west branch captures the lanes' head
  # outputs on the slowest paths (every lower_first register), so it lands 20 ps later for setup
  variable west_delay 20.0
  # trim masters for the last chain stages
  variable trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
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

# sinks behind a clock port, buffers removed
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

# placed on the row under (x, y), legalized later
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

# before the tree, the lanes' clock pins are left open and the registers put behind root buffers.
# The builder gets the whole clock, because with the register nets alone (-clk_nets) it left the
# clock gates' registers without a tree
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
  variable macro_pins {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "kvs_lane"} {
      incr lanes
    } elseif {[$master isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend regs $iterm
    }
  }
  if {$lanes != 4} {
    error "trunk: $lanes lane clock pins on core_clk, expected 4"
  }
  lassign [trunk::geometry] pin_x pin_y lane_x edge
  set center [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2.0}]

  # west registers behind their own root
  variable west_limit
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set main {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $regs {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x < $west_limit} {
      lappend west $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      lappend main $iterm
    }
  }
  set net [trunk::buffer regs $root_master $center [expr {$edge + 16.0}] $root]
  $net rename $regs_net
  foreach iterm $main {
    $iterm connect $net
  }
  puts "trunk: [llength $main] registers on $regs_net behind [trunk::prefixed regs]"
  if {[llength $west]} {
    set count [llength $west]
    set net [trunk::buffer regs_west $root_master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root]
    $net rename ${regs_net}_west
    foreach iterm $west {
      $iterm connect $net
    }
    puts "trunk: $count registers west of x = $west_limit um on ${regs_net}_west behind [trunk::prefixed regs_west]"
  }
  global_connect
}

proc trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "trunk: no driver on [$net getName]"
}

proc trunk::location {inst} {
  set box [$inst getBBox]
  set dbu [[trunk::block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock input of a buffer or clock gate
proc trunk::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  error "trunk: [$inst getName] ($master) on the clock network is no buffer or clock gate"
}

# register branch roots
proc trunk::branch_roots {} {
  set roots {}
  foreach name {regs regs_west} {
    set inst [[trunk::block] findInst [trunk::prefixed $name]]
    if {$inst ne "NULL"} {
      lappend roots $inst
    }
  }
  if {![llength $roots]} {
    error "trunk: no [trunk::prefixed regs]: trunk::prepare did not run before the tree"
  }
  return $roots
}

proc trunk::prefixed {name} {
  variable prefix
  return ${prefix}_$name
}

# pin centre, lane clock pins west to east, lanes' north edge (um)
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

# after the tree: trunk, H, lane taps and delay chains
proc trunk::build {} {
  variable pin_master
  variable trunk_master
  variable tap_master
  variable delay_master
  variable chains
  variable lane_pins
  variable last
  set block [trunk::block]
  set roots [trunk::branch_roots]
  lassign [trunk::strip_buffers core_clk $roots] root sinks
  if {[llength $sinks] != [llength $roots]} {
    error "trunk: [llength $sinks] sinks between core_clk and the register branches, expected their [llength $roots] roots alone"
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

  # pin to the H's middle, at most 90 um a stage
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

  # each lane's tap stands 6 um above its pin, because the lane's view gives its inner insertion
  # for a sharp edge only
  foreach side {west east} x [list $west $east] pair {{0 1} {2 3}} {
    set half [trunk::buffer $side $trunk_master $x $h_y $middle]
    foreach i $pair {
      set tap [trunk::buffer lane$i $tap_master [lindex $lane_x $i] [expr {$edge + 6.0}] $half]
      [lindex $lanes $i] connect $tap
    }
  }
  set lane_pins [lmap iterm $lanes {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]

  # delay chain to each branch root
  set chains [dict create]
  set side 1.0
  foreach regs_root $roots {
    set branch [string range [$regs_root getName] [string length [trunk::prefixed {}]] end]
    set suffix [string range $branch [string length regs] end]
    set chain {}
    set net $middle
    for {set i 0} {$i < 2} {incr i} {
      set net [trunk::buffer delay$i$suffix $delay_master [expr {$center + $side * (2.0 + $i)}] [expr {$h_y + 2.0}] $net]
      lappend chain $last
    }
    [$regs_root findITerm A] connect $net
    dict set chains $branch $chain
    set side [expr {-$side}]
  }
  global_connect

  # the write clocks get a buffer fed one level above the nearest leaf, so that they lead the
  # registers by about one stage. Fed level with the leaves, the write data fails the macros' 50 ps
  # hold time. The buffer stands at the row point nearest the pins' centre, since beside a leaf 31 um
  # away it drove the farthest pin through 107 ps of wire and the write clocks lagged the registers
  # (top route 19)
  variable macro_pins
  variable macro_master
  if {[llength $macro_pins]} {
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $macro_pins {
      if {[$iterm getNet] ne "NULL"} {
        error "trunk: macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is already connected"
      }
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$sum_x / [llength $macro_pins]}]
    set y [expr {$sum_y / [llength $macro_pins]}]
    set best {}
    dict for {branch pins} [trunk::branch_pins] {
      foreach pin $pins {
        set leaf [trunk::driver [[sta::sta_to_db_pin $pin] getNet]]
        lassign [trunk::location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    set feed [[trunk::clock_input $leaf] getNet]
    set parent [trunk::driver $feed]
    if {![string match [trunk::prefixed *] [$parent getName]]} {
      set feed [[trunk::clock_input $parent] getNet]
    }
    set spot {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu) - 2.0)}]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {![llength $spot] || $distance < [lindex $spot 0]} {
        set spot [list $distance $row_x $row_y]
      }
    }
    lassign $spot - x y
    set net [trunk::buffer macros $macro_master $x $y $feed]
    foreach iterm $macro_pins {
      $iterm connect $net
    }
    puts [format "trunk: %d register file write clocks behind %s at (%.1f, %.1f), nearest their centre, fed from %s above leaf %s, %.1f um away" \
      [llength $macro_pins] [trunk::prefixed macros] $x $y [$feed getName] [$leaf getName] [lindex $best 0]]
  }
  global_connect
  puts [format "trunk: pin (%.1f, %.1f), H at y %.1f from x %.1f to %.1f about %.1f, %d run stages, lanes at x %s" \
    $pin_x $pin_y $h_y $west $east $center $stages [join [lmap x $lane_x {format %.1f $x}] ", "]]
}

# lane inner insertion of the balanced tree, from the slow view's session (flow/kvs_lane/abstract.tcl)
proc trunk::lane_insertion {} {
  set path $::env(LANE_DIR)/kvs_lane_insertion.txt
  if {![file readable $path]} {
    error "trunk: no $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {^min ([0-9.]+) max ([0-9.]+) mean ([0-9.]+) registers ([0-9]+)} $text -> low high mean count] || $count == 0} {
    error "trunk: unreadable insertion in $path: $text"
  }
  return [list $low $high $mean]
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

# top register clock pins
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

# register clock pins by branch
proc trunk::branch_pins {} {
  set roots [dict create]
  foreach inst [trunk::branch_roots] {
    dict set roots [$inst getName] [string range [$inst getName] [string length [trunk::prefixed {}]] end]
  }
  set pins [dict create]
  foreach pin [trunk::register_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "trunk: the clock of [get_full_name $pin] has no driver on [$net getName]"
      }
      if {[dict exists $roots [$driver getName]]} {
        dict lappend pins [dict get $roots [$driver getName]] $pin
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        error "trunk: the clock of [get_full_name $pin] passes $master [$driver getName]"
      }
    }
    if {$depth == 30} {
      error "trunk: the clock of [get_full_name $pin] reaches no register branch root"
    }
  }
  return $pins
}

proc trunk::extend {branch} {
  variable chains
  variable delay_master
  variable prefix
  set block [trunk::block]
  set chain [dict get $chains $branch]
  set suffix [string range $branch [string length regs] end]
  set end [lindex $chain end]
  set y_pin [$end findITerm Y]
  set regs [$y_pin getNet]
  set index [llength $chain]
  while {[$block findInst ${prefix}_delay$index$suffix] ne "NULL"} {
    incr index
  }
  set box [$end getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set inst [trunk::place ${prefix}_delay$index$suffix $delay_master \
    [expr {[$box xMax] / double($dbu) + 0.2}] [expr {[$box yMin] / double($dbu) + 0.1}]]
  set net [trunk::net ${prefix}_delay$index${suffix}_i]
  $y_pin disconnect
  $y_pin connect $net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $regs
  dict lappend chains $branch $inst
}

proc trunk::shorten {branch} {
  variable chains
  set chain [dict get $chains $branch]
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
  dict set chains $branch [lrange $chain 0 end-1]
}

# branch balance (slow corner, placement parasitics)
proc trunk::balance {} {
  variable chains
  variable lane_pins
  variable trim_masters
  if {![dict size $chains] || [llength $lane_pins] != 4} {
    error "trunk: balance needs the trunk from trunk::build in this session"
  }
  # the lanes' insertion and the arrivals here are both late, with the SDC's derates
  lassign [trunk::lane_insertion] inner_min inner_max inner_mean
  estimate_parasitics -placement
  set lanes [trunk::arrivals [get_pins $lane_pins]]
  set target [expr {[trunk::mean $lanes] + $inner_mean}]
  puts [format "trunk: lane pins %.1f to %.1f ps, lanes' registers %.1f to %.1f, target for the top's registers %.1f" \
    [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] \
    [expr {[tcl::mathfunc::min {*}$lanes] + $inner_min}] [expr {[tcl::mathfunc::max {*}$lanes] + $inner_max}] $target]

  variable west_delay
  set targets [dict create]
  foreach branch [dict keys $chains] {
    dict set targets $branch [expr {$target + ($branch eq "regs_west" ? $west_delay : 0.0)}]
  }
  foreach branch [dict keys $chains] {
    set target [dict get $targets $branch]
    set settled 0
    for {set round 0} {$round < 40} {incr round} {
      estimate_parasitics -placement
      set regs [trunk::arrivals [dict get [trunk::branch_pins] $branch]]
      set end [get_name [get_cells [[lindex [dict get $chains $branch] end] getName]]]
      set stage [expr {[get_property [get_pins $end/Y] arrival_max_rise] - [get_property [get_pins $end/A] arrival_max_rise]}]
      set offset [expr {$target - [trunk::mean $regs]}]
      puts [format "trunk: %s round %d: %d registers %.1f to %.1f ps (mean %.1f), %d chain stages of %.1f ps" \
        $branch $round [llength $regs] [tcl::mathfunc::min {*}$regs] [tcl::mathfunc::max {*}$regs] \
        [trunk::mean $regs] [llength [dict get $chains $branch]] $stage]
      # the chain ends at or just past the target, since every other master of a stage is faster
      if {$offset > 0.0} {
        trunk::extend $branch
      } elseif {$offset < -$stage && [llength [dict get $chains $branch]] > 1} {
        trunk::shorten $branch
      } else {
        set settled 1
        break
      }
    }
    if {!$settled} {
      error "trunk: register branch $branch did not settle in 40 rounds"
    }

    # trim with the last two stages' masters
    foreach end [lreverse [lrange [dict get $chains $branch] end-1 end]] {
      set best {}
      foreach master $trim_masters {
        $end swapMaster [trunk::master $master]
        estimate_parasitics -placement
        set mean [trunk::mean [trunk::arrivals [dict get [trunk::branch_pins] $branch]]]
        if {![llength $best] || abs($mean - $target) < [lindex $best 0]} {
          set best [list [expr {abs($mean - $target)}] $master]
        }
      }
      $end swapMaster [trunk::master [lindex $best 1]]
    }
  }

  estimate_parasitics -placement
  set all {}
  dict for {branch pins} [trunk::branch_pins] {
    set regs [trunk::arrivals $pins]
    lappend all {*}$regs
    puts [format "trunk: %s balanced with %d chain stages, the last two %s: %d registers %.1f to %.1f ps (mean %.1f, target %.1f)" \
      $branch [llength [dict get $chains $branch]] \
      [join [lmap stage [lrange [dict get $chains $branch] end-1 end] {[$stage getMaster] getName}] " and "] [llength $regs] \
      [tcl::mathfunc::min {*}$regs] [tcl::mathfunc::max {*}$regs] [trunk::mean $regs] [dict get $targets $branch]]
  }
  puts [format "trunk: top registers %.1f to %.1f ps (mean %.1f)" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [trunk::mean $all]]
}
