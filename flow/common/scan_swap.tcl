source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/libraries.tcl
source $::env(PROJECT_HOME)/flow/common/scan_stitch.tcl
read_db $build/3_pdn.odb
source $platform/setRC.tcl
read_checked_sdc $::env(PROJECT_HOME)/constraints/$level/func.sdc

# chains by clock
set chain_clocks [dict create \
  kvs_lane {core_clk core_clk core_clk core_clk core_clk core_clk} \
  kvs_top {core_clk core_clk core_clk dma_clk}]
set chain_clocks [dict get $chain_clocks $level]
set chain_limit 800

set block [ord::get_db_block]

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# flops by clock
set flop_clock [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[dict exists $flop_clock $name]} {
      error "$name is clocked by both [dict get $flop_clock $name] and $clock"
    }
    dict set flop_clock $name $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![dict exists $flop_clock [$inst getName]]} {
    error "[$inst getName] is on no chain clock"
  }
}

# scan swap
# each flop is rebuilt as its SDFH twin with the same nets, because swapMaster refuses masters with
# other pins and scan_replace crashes on this kit
set scan_enable [port_net $block scan_en]
set swapped 0
dict for {name clock} $flop_clock {
  set inst [$block findInst $name]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# stitch in name order, restitched by location in placement
set chain 0
set chains_of [dict create]
foreach clock $chain_clocks {
  dict lappend chains_of $clock $chain
  incr chain
}
dict for {clock chains} $chains_of {
  set flops [lsort [dict keys [dict filter $flop_clock value $clock]]]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  if {$per_chain > $chain_limit} {
    error "$clock: [llength $flops] flops need more than [llength $chains] chains of $chain_limit"
  }
  set index 0
  foreach chain $chains {
    set members [lrange $flops $index [expr {$index + $per_chain - 1}]]
    incr index $per_chain

    set members [keep_synchronizer_off_end $members]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    remove_dead_logic $tied
    puts "scan: chain $chain on $clock, [llength $members] flops"
  }
}

global_connect
check_supplies
write_db $build/4_scan.odb
