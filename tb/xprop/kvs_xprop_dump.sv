`timescale 1ns / 1ps

// Dumps lane 0's nets (its netlist is flat) from time zero to just after the resets' release, for
// scripts/xprop_reset_proof.py. XPROP_DUMP_FILE names the VCD.
module kvs_xprop_dump;

  initial begin
    $dumpfile(`XPROP_DUMP_FILE);
    $dumpvars(1, kvs_xprop_tb.dut.u_lane0);
    #20.5;
    $dumpoff;
  end

endmodule
