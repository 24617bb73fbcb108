module kvs_top (core_clk,
    dma_clk,
    scan_en,
    test_mode,
    page0_tvalid,
    out_tvalid);
 input core_clk;
 input dma_clk;
 input scan_en;
 input test_mode;
 input page0_tvalid;
 output out_tvalid;

 wire lane_valid;
 wire merge_valid;

 kvs_lane u_lane0 (.core_clk(core_clk),
    .page_tvalid(page0_tvalid),
    .head_valid(lane_valid));
 DFFHQNx1_ASAP7_75t_R merge_valid_reg (.CLK(core_clk),
    .D(lane_valid),
    .QN(merge_valid));
 DFFHQNx1_ASAP7_75t_R out_valid_reg (.CLK(dma_clk),
    .D(merge_valid),
    .QN(out_tvalid));
endmodule
