proc scan_chain_clocks {level} {
  return [dict get [dict create \
    kvs_lane {core_clk core_clk core_clk core_clk core_clk core_clk} \
    kvs_top {core_clk core_clk core_clk dma_clk}] $level]
}

# a scan_out net left without loads goes, with the buffers and ties that drove only it
proc remove_dead_logic {net} {
  set block [ord::get_db_block]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE|INV|HB)} [[$driver getMaster] getName]]} return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# no chain ends on a synchronizer's first stage
proc keep_synchronizer_off_end {members} {
  set pattern {_sync[^/]*\.stage\\?\[0\\?\]}
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [lindex $members $index]]} break
  }
  if {$index < 0} {
    error "scan stitch: every flop of a chain is a synchronizer's first stage"
  }
  set last [expr {[llength $members] - 1}]
  if {$index == $last} {
    return $members
  }
  set ordinary [lindex $members $index]
  set members [lreplace $members $index $index]
  return [linsert $members end $ordinary]
}

proc serpentine_key {x y band name} {
  set row [expr {int($y) / $band}]
  return [list $row [expr {$row % 2 ? -int($x) : int($x)}] $name]
}

# lsort is stable, so this sorts along each band, then by band
proc serpentine_sort {keyed} {
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch_by_location {level {band_um 5.4}} {
  set block [ord::get_db_block]
  set chain_clocks [scan_chain_clocks $level]
  set chain_limit 800
  set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]

  # scan flops by clock, as the scan stage grouped them
  set flop_clock [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      dict set flop_clock [$inst getName] $clock
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $flop_clock [$inst getName]]} {
        error "scan stitch: [$inst getName] is on no chain clock"
      }
    }
  }

  set chains_of [dict create]
  set chain 0
  foreach clock $chain_clocks {
    dict lappend chains_of $clock $chain
    incr chain
  }

  set stitched 0
  dict for {clock chains} $chains_of {
    # serpentine order, one clock branch at a time
    # a branch's flops stay together, so that few shift paths cross branches of the tree, whose
    # skew would need hold buffers
    set members_of [dict create]
    foreach name [dict keys [dict filter $flop_clock value $clock]] {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set branch [[[$inst findITerm CLK] getNet] getName]
      dict lappend members_of $branch [list $x $y $name]
    }
    set branches {}
    dict for {branch members} $members_of {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      lappend branches [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band $branch]
    }
    set flops {}
    foreach branch [serpentine_sort $branches] {
      set keyed {}
      foreach member [dict get $members_of $branch] {
        lassign $member x y name
        lappend keyed [serpentine_key $x $y $band $name]
      }
      lappend flops {*}[serpentine_sort $keyed]
    }

    set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    if {$per_chain > $chain_limit} {
      error "scan stitch: $clock has [llength $flops] flops, more than [llength $chains] chains of $chain_limit"
    }
    set index 0
    foreach chain $chains {
      set members [lrange $flops $index [expr {$index + $per_chain - 1}]]
      incr index $per_chain
      if {![llength $members]} {
        error "scan stitch: chain $chain would be empty"
      }
      set members [keep_synchronizer_off_end $members]
      # a register on an early clock branch ends its chain, so that it launches into no other register
      if {[info exists ::scan_chain_last]} {
        foreach name $::scan_chain_last {
          set position [lsearch -exact $members $name]
          if {$position >= 0} {
            set members [linsert [lreplace $members $position $position] end $name]
          }
        }
      }

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$previous eq "NULL"} {
        error "scan stitch: scan_in\[$chain\] has no net"
      }
      foreach name $members {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "${name}_scan_q"]
          [$inst findITerm QN] connect $previous
        }
        incr stitched
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      if {$old ne $previous} {
        remove_dead_logic $old
      }
      puts "scan stitch: chain $chain on $clock, [llength $members] flops by location"
    }
  }
  if {$stitched != $scan_flops} {
    error "scan stitch: $stitched of $scan_flops scan flops stitched"
  }

  # unloaded scan nets removed
  foreach net [$block getNets] {
    if {[string match "*_scan_q" [$net getName]] && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      set keep 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set keep 1 }
      }
      if {!$keep} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
      }
    }
  }
}
