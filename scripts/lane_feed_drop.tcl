proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "LANE FEED DROP FAIL: $message"
  exit 1
}

proc require {file} {
  if {![file readable $file]} {
    stop "missing input $file"
  }
  return $file
}

proc contents {file} {
  set channel [open [require $file]]
  set text [read $channel]
  close $channel
  return $text
}

# instance powers of a sign-off power report, as name -> {cell watts}
proc read_power {file} {
  set channel [open [require $file]]
  set header [split [gets $channel] "\t"]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    stop "$file has no instance, cell and total_w columns"
  }
  set powers [dict create]
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts] || $watts < 0} {
      stop "unparsed line $number of $file"
    }
    if {[dict exists $powers $name]} {
      stop "$name is listed twice in $file"
    }
    dict set powers $name [list [lindex $fields $cell_column] $watts]
  }
  close $channel
  if {![dict size $powers]} {
    stop "$file lists no instance"
  }
  return $powers
}

# the power that the limits add to each macro master, in watts
proc macro_watts {file} {
  if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}\s*$} [contents $file] -> table]} {
    stop "$file sets no macro_mw"
  }
  set adders [dict create]
  foreach entry [split $table ,] {
    if {![regexp {^\s*(\w+)\s*=\s*(\S+)\s*$} $entry -> master milliwatts]
        || ![string is double -strict $milliwatts]} {
      stop "unparsed macro_mw entry '[string trim $entry]' in $file"
    }
    dict set adders $master [expr {$milliwatts * 1e-3}]
  }
  return $adders
}

# feed points of each rail, as net -> {{layer x y} ...} in um
proc read_feeds {file} {
  set feeds [dict create]
  set number 0
  foreach line [split [contents $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
      continue
    }
    if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net list]} {
      stop "unparsed line $number of $file"
    }
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-+.0-9eE]+)\s*,\s*([-+.0-9eE]+)\s*\]} $list]
    set entries [regexp -all {\[} $list]
    if {$entries == 0 || [llength $points] != 4 * $entries} {
      stop "unparsed feed points of $net on line $number of $file"
    }
    foreach {- layer x y} $points {
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        stop "unparsed feed point of $net on line $number of $file"
      }
      dict lappend feeds $net [list $layer $x $y]
    }
  }
  return $feeds
}

set project [input PROJECT_HOME [pwd]]
set database [require [input LANE_FEED_DATABASE $project/build/kvs_top/eco/final.odb]]
set results [input LANE_FEED_RESULTS $project/build/lane_feed]
file mkdir $results

# budget and supply
# the top's limit runs from the feed points to the lanes' pins, since the lane's own sign-off holds
# the rest of the 2% below them
set limits [contents $project/signoff/kvs_top.limits.toml]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([.0-9]+)\s*$} $limits -> budget_pct]} {
  stop "signoff/kvs_top.limits.toml sets no ir_drop_pct"
}
set supply 0.7
set rails {VDD VSS}

# powers
set lane_master kvs_lane
set lane_adders [macro_watts $project/signoff/kvs_lane.limits.toml]
set lane_watts 0.0
set lane_report [input LANE_FEED_LANE_POWER $project/build/signoff/kvs_lane/power/instances.tsv]
dict for {name entry} [read_power $lane_report] {
  lassign $entry cell watts
  if {[dict exists $lane_adders $cell]} {
    set watts [expr {$watts + [dict get $lane_adders $cell]}]
  }
  set lane_watts [expr {$lane_watts + $watts}]
}
set top_adders [macro_watts $project/signoff/kvs_top.limits.toml]
set top_powers [read_power [input LANE_FEED_TOP_POWER $project/build/signoff/kvs_top/power/instances.tsv]]
set feeds [read_feeds [input LANE_FEED_BUMPS $project/signoff/kvs_top_bumps.toml]]

# scratch copy of the routed top, changed in memory only
read_db $database
if {[info exists ::env(LANE_FEED_CASE)]} {
  source $::env(LANE_FEED_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# wire and via resistance
# M8 and M9 are missing from the platform's setRC.tcl, so theirs are the minimum-width RESOVER
# entries of its OpenRCX rules
set kohms [dict create M8 8.44656E-03 M9 8.89465E-03]
set settings [contents [input FLOW_HOME ""]/platforms/asap7/setRC.tcl]
set pattern {^\s*set_layer_rc\s+-(?:layer|via)\s+(\w+)\s+-resistance\s+(\S+)}
foreach {- name value} [regexp -all -inline -line $pattern $settings] {
  dict set kohms $name $value
}
set resistances {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set layer [$tech findLayer $name]
  if {![dict exists $kohms $name] || ![string is double -strict [dict get $kohms $name]] || $layer eq "NULL"} {
    stop "no resistance for $name"
  }
  set ohms [expr {1e3 * [dict get $kohms $name]}]
  if {[$layer getType] eq "ROUTING"} {
    set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
  }
  $layer setResistance $ohms
  lappend resistances [format "%s %.4g" $name $ohms]
}
puts "resistance (ohm per square or per cut): [join $resistances {, }]"

# top instances
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
if {[dict size $names] != [llength [$block getInsts]]} {
  stop "instance names of $database clash without their escapes"
}
set lanes {}
set macros [dict create]
dict for {name entry} $top_powers {
  lassign $entry cell watts
  if {![dict exists $names $name]} {
    stop "$name of the power report is not in $database"
  }
  set inst [dict get $names $name]
  if {[[$inst getMaster] getName] ne $cell} {
    stop "$name is a $cell in the power report and a [[$inst getMaster] getName] in $database"
  }
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
  if {$cell eq $lane_master} {
    lappend lanes $inst
    continue
  }
  if {[dict exists $top_adders $cell]} {
    set watts [expr {$watts + [dict get $top_adders $cell]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[dict size $top_powers] != [dict size $names]} {
  stop "the power report lists [dict size $top_powers] of the [dict size $names] instances"
}
if {![llength $lanes]} {
  stop "no $lane_master instance in $database"
}

# lane loads
# PSM puts an instance's whole current on one node for each pin shape, so each lane is cut from its
# supplies and loaded by small loads along its M5 pin stripes, which stay as wiring
set stripes {}
set masters [dict create]
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set sig_type [[$iterm getMTerm] getSigType]
    if {$sig_type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $rails} {
      stop "[$iterm getName] is not on a supply rail"
    }
    set rail [$net getName]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M5" || [$rect dx] >= [$rect dy]} {
        stop "[$iterm getName] has a pin shape that is not a vertical M5 stripe"
      }
      odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      dict set masters lane_load_${rail}_[$rect dx] [list $rail $sig_type [$rect dx]]
      lappend stripes [list $lane $net [$rect xMin] [$rect yMin] [$rect dx] [$rect dy]]
    }
    $iterm disconnect
  }
}

# load masters come from LEF, because PSM's power query crashes on masters made with odb alone
set lef [open $results/lane_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {name master} $masters {
  lassign $master rail sig_type width
  set side [format %.4f [expr {double($width) / $dbu}]]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $sig_type ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $rail\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $results/lane_loads.lef

set load_pitch [expr {round(5.0 * $dbu)}]
set loads [dict create]
set load_lane [dict create]
set stripe_bounds [dict create]
foreach entry $stripes {
  lassign $entry lane net left bottom width length
  set rail [$net getName]
  set master [[ord::get_db] findMaster lane_load_${rail}_$width]
  dict lappend stripe_bounds $rail [list [$lane getName] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($left + $width) / $dbu}] [expr {double($bottom + $length) / $dbu}]]
  set stripe [llength [lsearch -all -index 0 -exact [dict get $stripe_bounds $rail] [$lane getName]]]
  set count [expr {max(1, round(double($length) / $load_pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$bottom + round(($i + 0.5) * $length / $count)}]
    set load [odb::dbInst_create $block $master lane_load.[$lane getName].$rail.$stripe.$i]
    $load setLocation $left [expr {$y - $width / 2}]
    $load setPlacementStatus FIRM
    [$load findITerm $rail] connect $net
    dict lappend loads $rail.[$lane getName] [list [$load getName] [expr {$left + $width / 2}] $y]
    dict set load_lane [$load getName] [$lane getName]
  }
}
foreach rail $rails {
  foreach lane $lanes {
    if {![dict exists $loads $rail.[$lane getName]]} {
      stop "no loads on the $rail pins of [$lane getName]"
    }
    set share [expr {$lane_watts / [llength [dict get $loads $rail.[$lane getName]]]}]
    foreach load [dict get $loads $rail.[$lane getName]] {
      set_pdnsim_inst_power -inst [lindex $load 0] -power $share
    }
  }
}

# package feeds
# each rail's existing pins are replaced by a 0.5 um square at every feed point, which must lie
# on an M9 strap of the rail
set feed_half [expr {round(0.25 * $dbu)}]
foreach rail $rails {
  if {![dict exists $feeds $rail]} {
    stop "no feed points for $rail"
  }
  set net [$block findNet $rail]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    set bterms [odb::dbBTerm_create $net $rail]
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  foreach point [dict get $feeds $rail] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer_name ne "M9"} {
      stop "feed point ($x, $y) of $rail is on $layer_name, not M9"
    }
    set x0 [expr {round($x * $dbu) - $feed_half}]
    set y0 [expr {round($y * $dbu) - $feed_half}]
    set x1 [expr {$x0 + 2 * $feed_half}]
    set y1 [expr {$y0 + 2 * $feed_half}]
    set landed 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      stop "feed point ($x, $y) of $rail is not on an M9 strap of $rail"
    }
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail $rails {
  if {[catch {analyze_power_grid -net $rail -voltage_file $results/$rail.voltage.csv \
                -enable_em -em_outfile $results/$rail.current.csv} message]} {
    stop "PSM on $rail: $message"
  }
}

# results
# the lane's current must enter its stripes through the stacks' M5 to M6 vias alone
set failures {}
foreach rail $rails {
  # PSM joins a load that falls on a stack's via array to the array's own nodes, up to about 0.3 um
  # away along the stripe, so a load counts as found at any M5 node on its stripe within 0.5 um
  set load_nodes [dict create]
  set stripe_nodes [dict create]
  set lane_current [dict create]
  foreach lane $lanes {
    dict set lane_current [$lane getName] 0.0
    foreach load [dict get $loads $rail.[$lane getName]] {
      lassign $load name x y
      set load_x [format "%.4f" [expr {double($x) / $dbu}]]
      set load_y [expr {double($y) / $dbu}]
      set key [format "%s,%.4f" $load_x $load_y]
      dict set load_nodes $key 0
      for {set bin [expr {int(floor(($load_y - 0.5) * 2))}]} {$bin <= int(floor(($load_y + 0.5) * 2))} {incr bin} {
        dict lappend stripe_nodes $load_x,$bin [list $key $load_y]
      }
    }
  }
  set channel [open [require $results/$rail.current.csv]]
  gets $channel
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      stop "unparsed line $number of $results/$rail.current.csv"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
      if {$layer ne "M5"} continue
      set bin [format "%.4f,%d" $x [expr {int(floor($y * 2))}]]
      if {![dict exists $stripe_nodes $bin]} continue
      foreach entry [dict get $stripe_nodes $bin] {
        lassign $entry key load_y
        if {abs($load_y - $y) <= 0.5} {
          dict set load_nodes $key 1
        }
      }
    }
    if {"$layer0 $layer1" eq "M6 M5"} {
      lassign [list $x1 $y1] x0 y0
    } elseif {"$layer0 $layer1" ne "M5 M6"} {
      continue
    }
    foreach stripe [dict get $stripe_bounds $rail] {
      lassign $stripe owner left bottom right top
      if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top} {
        dict set lane_current $owner [expr {[dict get $lane_current $owner] + abs($current)}]
        break
      }
    }
  }
  close $channel
  set missing [llength [lsearch -all -exact [dict values $load_nodes] 0]]
  if {$missing} {
    stop "$missing of the [dict size $load_nodes] $rail loads are missing from the current report"
  }
  set expected [expr {$lane_watts / $supply}]
  dict for {lane_name current} $lane_current {
    set figures [format "%.2f mA into the stripes, %.2f mA expected" [expr {$current * 1e3}] [expr {$expected * 1e3}]]
    puts "$rail $lane_name: $figures"
    if {abs($current - $expected) > 0.01 * $expected} {
      stop "$rail current of $lane_name is off by more than 1%: $figures"
    }
  }

  # drops at the lanes' pins and at the top instances
  set channel [open [require $results/$rail.voltage.csv]]
  if {[gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "$results/$rail.voltage.csv has no header"
  }
  set seen 0
  set lane_worst [dict create]
  set top_worst {-1.0}
  set cell_worst {-1.0}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      stop "unparsed line $number of $results/$rail.voltage.csv"
    }
    lassign $fields name - - x y voltage
    set drop [expr {$rail eq "VSS" ? $voltage : $supply - $voltage}]
    if {[dict exists $load_lane $name]} {
      incr seen
      set lane_name [dict get $load_lane $name]
      if {![dict exists $lane_worst $lane_name] || $drop > [lindex [dict get $lane_worst $lane_name] 0]} {
        dict set lane_worst $lane_name [list $drop $x $y]
      }
    } else {
      if {$drop > [lindex $top_worst 0]} {
        set top_worst [list $drop $name $x $y]
      }
      if {![dict exists $macros $name] && $drop > [lindex $cell_worst 0]} {
        set cell_worst [list $drop $name $x $y]
      }
    }
  }
  close $channel
  if {$seen != [dict size $load_nodes]} {
    stop "$results/$rail.voltage.csv has $seen of the [dict size $load_nodes] $rail loads"
  }

  set worst {-1.0}
  foreach lane $lanes {
    set lane_name [$lane getName]
    lassign [dict get $lane_worst $lane_name] drop x y
    puts [format "%s %s pins: worst %.2f mV (%.3f%%) at (%s, %s)" $rail $lane_name \
      [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $lane_name $x $y]
    }
  }
  lassign $worst drop lane_name x y
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "%s lanes' pins: worst %.2f mV (%.3f%%) at %s (%s, %s)" $rail [expr {$drop * 1e3}] $percent \
    $lane_name $x $y]
  foreach {label figure} [list "top instances" $top_worst "top cells without the macros" $cell_worst] {
    lassign $figure drop name x y
    puts [format "%s %s: worst %.2f mV (%.3f%%) at %s (%s, %s)" $rail $label [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $name $x $y]
  }
  if {$percent > $budget_pct} {
    lappend failures [format "%s %.3f%% at %s" $rail $percent $lane_name]
  }
}

if {[llength $failures]} {
  stop "drop at the lanes' pins over $budget_pct%: [join $failures {, }]"
}
puts "LANE FEED DROP PASS: drop at the lanes' pins within $budget_pct% on [join $rails { and }]"
