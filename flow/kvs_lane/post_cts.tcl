# early branch for the port registers
source $::env(PROJECT_HOME)/flow/kvs_lane/port_registers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set registers [port_registers]

foreach register $registers {
  set clock_pin [$register findITerm CLK]
  set leaf [[$clock_pin getNet] getName]
  $clock_pin disconnect
  lassign [$register getLocation] register_x register_y

  set previous $clock_net
  set index 0
  foreach fraction {0.03 0.5 0.92} {
    incr index
    set name "early_clock_buffer_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $previous
    set net [odb::dbNet_create $block "early_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($port_x + $fraction * ($register_x - $port_x))}] \
      [expr {round($port_y + $fraction * ($register_y - $port_y))}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $clock_pin connect $previous
  puts "early branch: [$register getName] moved from $leaf to [$previous getName] behind $index buffers"
}
global_connect

source $::env(PROJECT_HOME)/flow/kvs_lane/gate_balance.tcl
global_connect

source $::env(PROJECT_HOME)/flow/common/post_cts.tcl

# latency of the early branch against the tree
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  set total [expr {$total + [clock_arrival $pin]}]
  incr count
}
foreach register $registers {
  set pin [get_pins [string map {[ \\[ ] \\]} [$register getName]]/CLK]
  puts [format "early branch: %s clocked at %.1f ps, mean of %d registers %.1f ps" [$register getName] \
    [clock_arrival $pin] $count [expr {$total / $count}]]
}
