// Bad case for scripts/check_reset_gates.py: two registers with a reset of priority, one behind its
// reset gate and one whose reset was merged into its next-state logic (an AO21), which must fail.
module reset_gate_missing (clk, rst_n, d, e, q0, q1);
  input clk;
  input rst_n;
  input d;
  input e;
  output q0;
  output q1;
  wire next0;
  wire next1;

  (* src = "rtl/example.sv:10.3|flow/common/reset_gates.v:11.22-11.57" *)
  AND2x2_ASAP7_75t_L _1_ (.A(rst_n), .B(d), .Y(next0));
  DFFHQNx1_ASAP7_75t_L \gated$_SDFF_PN0_  (.CLK(clk), .D(next0), .QN(q0));
  AO21x1_ASAP7_75t_R _2_ (.A1(rst_n), .A2(d), .B(e), .Y(next1));
  DFFHQNx1_ASAP7_75t_L \merged$_SDFFE_PN0P_  (.CLK(clk), .D(next1), .QN(q1));
endmodule
