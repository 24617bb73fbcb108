# The flow's synthesis script, with the reset gates of flow/common/reset_gates.v mapped right before
# its flip-flop mapping. This procedure is defined before the script imports Yosys's commands, and the
# import leaves a command that already exists in place, so the script's dfflibmap call comes here.
proc dfflibmap {args} {
  yosys techmap -map $::env(PROJECT_HOME)/flow/common/reset_gates.v
  yosys simplemap
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
