module kvs_lane (core_clk,
    page_tvalid,
    head_valid);
 input core_clk;
 input page_tvalid;
 output head_valid;

 wire page_valid;

 DFFHQNx1_ASAP7_75t_R page_valid_reg (.CLK(core_clk),
    .D(page_tvalid),
    .QN(page_valid));
 DFFHQNx1_ASAP7_75t_R head_valid_reg (.CLK(core_clk),
    .D(page_valid),
    .QN(head_valid));
endmodule
