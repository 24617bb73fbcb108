# clock gates' subtrees held to the registers' mean arrival
# The tree's own latency balancing works on its estimate of the delays. On the lane of commit d42978b
# the whole subtree of partition 0's head gate (192 head registers, all of them port registers) reached
# its registers 52 ps before the registers' mean at SS with placement parasitics (spread inside the
# subtree 4 ps), which put the lane over its port-register skew at the slow corner. A gate whose
# subtree's mean arrival lies more than gate_balance_margin before the mean of all registers gets
# clock buffers at its output, one at a time, measured after each, until it lies within the margin.
# Gates with fewer than gate_balance_min_sinks registers and the registers of the early branch are
# left out. It never moves a subtree later than the mean.

set ::gate_balance_margin 20.0
set ::gate_balance_min_sinks 8
set ::gate_balance_max_buffers 4

proc gate_balance_arrival {iterm} {
  if {![info exists ::gate_balance_pins($iterm)]} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set ::gate_balance_pins($iterm) [get_pins $name]
  }
  set pin $::gate_balance_pins($iterm)
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "gate balance: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# clock pins of the registers below a net, through the tree's buffers and inverters
proc gate_balance_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} $master]} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc gate_balance_mean {iterms} {
  sta::find_timing 1
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [gate_balance_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc gate_balance {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set all_pins {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[string match "early_clock_*" [[$iterm getNet] getName]]} continue
    lappend all_pins $iterm
  }
  if {[llength $all_pins] == 0} {
    error "gate balance: no registers on core_clk"
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "gate balance: no clock gates found"
  }

  set inserted 0
  foreach gate $gates {
    set gclk [$gate findITerm GCLK]
    set sinks [gate_balance_sinks [$gclk getNet]]
    if {[llength $sinks] < $::gate_balance_min_sinks} continue
    set mean [gate_balance_mean $all_pins]
    set subtree [gate_balance_mean $sinks]
    set before $subtree
    set count 0
    while {$mean - $subtree > $::gate_balance_margin && $count < $::gate_balance_max_buffers} {
      incr count
      incr inserted
      set net [$gclk getNet]
      set name "gate_delay_[incr ::gate_balance_index]"
      set new [odb::dbNet_create $block "${name}_clock"]
      $new setSigType CLOCK
      $gclk disconnect
      $gclk connect $new
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $new
      [$buffer findITerm Y] connect $net
      $buffer setSourceType TIMING
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set mean [gate_balance_mean $all_pins]
      set subtree [gate_balance_mean $sinks]
    }
    if {$count > 0} {
      puts [format "gate balance: %s: %d registers from %.1f to %.1f ps behind %d buffers, mean of all %.1f ps" \
        [$gate getName] [llength $sinks] $before $subtree $count $mean]
    }
  }
  puts "gate balance: $inserted buffers at [llength $gates] clock gates"
}

set ::gate_balance_index 0
gate_balance
