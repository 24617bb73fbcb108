module kvs_xprop_lane #(
  parameter INSTANCE = "u_lane0",
  parameter int PARTITIONS = 4,
  parameter int KNOWN_FROM = 1,
  parameter bit SCAN_OUT_TIED = 1
) (
  input  logic                      core_clk,
  input  int                        cycle,
  input  int                        release_cycle,
  input  logic                      report,
  input  logic                      scan_en,

  input  logic                      rst_n,
  input  logic                      page_tready,
  input  logic [PARTITIONS*192-1:0] head_entry,
  input  logic [PARTITIONS-1:0]     head_valid,
  input  logic [PARTITIONS-1:0]     queue_empty,
  input  logic [PARTITIONS-1:0]     head_pop,
  input  logic [127:0]              progress_key,
  input  logic [4:0]                progress_length,
  input  logic                      progress_done,
  input  logic [15:0]               scan_id,
  input  logic [15:0]               error_count,
  input  logic                      drain_done,
  input  logic [5:0]                scan_out,
  output logic                      failed
);

  logic [11:0]           control_failed;
  logic [PARTITIONS-1:0] entry_failed;

  assign failed = |control_failed | |entry_failed;

  // control and status ports
  kvs_xprop_probe #(.NAME({INSTANCE, ".page_tready"}), .KNOWN_FROM(KNOWN_FROM)) u_page_tready (
    .clock(core_clk), .value(page_tready), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[0]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".head_valid"}), .WIDTH(PARTITIONS), .KNOWN_FROM(KNOWN_FROM)) u_head_valid (
    .clock(core_clk), .value(head_valid), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[1]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".queue_empty"}), .WIDTH(PARTITIONS), .KNOWN_FROM(KNOWN_FROM)) u_queue_empty (
    .clock(core_clk), .value(queue_empty), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[2]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".progress_done"}), .KNOWN_FROM(KNOWN_FROM)) u_progress_done (
    .clock(core_clk), .value(progress_done), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[3]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".progress_key"}), .WIDTH(128), .KNOWN_FROM(KNOWN_FROM)) u_progress_key (
    .clock(core_clk), .value(progress_key), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[4]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".progress_length"}), .WIDTH(5), .KNOWN_FROM(KNOWN_FROM)) u_progress_length (
    .clock(core_clk), .value(progress_length), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[5]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".scan_id"}), .WIDTH(16), .KNOWN_FROM(KNOWN_FROM)) u_scan_id (
    .clock(core_clk), .value(scan_id), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[6]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".error_count"}), .WIDTH(16), .KNOWN_FROM(KNOWN_FROM)) u_error_count (
    .clock(core_clk), .value(error_count), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[7]));

  // inputs driven by the top's reset register, merges and fifo writer
  kvs_xprop_probe #(.NAME({INSTANCE, ".rst_n"}), .KNOWN_FROM(KNOWN_FROM)) u_rst_n (
    .clock(core_clk), .value(rst_n), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[8]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".head_pop"}), .WIDTH(PARTITIONS), .KNOWN_FROM(KNOWN_FROM)) u_head_pop (
    .clock(core_clk), .value(head_pop), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[9]));

  kvs_xprop_probe #(.NAME({INSTANCE, ".drain_done"}), .KNOWN_FROM(KNOWN_FROM)) u_drain_done (
    .clock(core_clk), .value(drain_done), .qualifier(1'b1), .cycle(cycle), .release_cycle(release_cycle),
    .report(report), .failed(control_failed[10]));

  // after scan insertion scan_out is the last flop of each chain, which may hold an unreset data bit
  kvs_xprop_probe #(
    .NAME({INSTANCE, ".scan_out"}),
    .RULE(SCAN_OUT_TIED ? "always" : "while scan_en"),
    .WIDTH(6),
    .KNOWN_FROM(KNOWN_FROM)
  ) u_scan_out (
    .clock(core_clk), .value(scan_out), .qualifier(SCAN_OUT_TIED | scan_en), .cycle(cycle),
    .release_cycle(release_cycle), .report(report), .failed(control_failed[11]));

  // head entries
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_head
    kvs_xprop_probe #(
      .NAME({INSTANCE, ".head_entry[", 8'(48 + p), "]"}),
      .RULE({"while head_valid[", 8'(48 + p), "]"}),
      .WIDTH(192),
      .KNOWN_FROM(KNOWN_FROM)
    ) u_head_entry (
      .clock(core_clk), .value(head_entry[192*p +: 192]), .qualifier(head_valid[p]), .cycle(cycle),
      .release_cycle(release_cycle), .report(report), .failed(entry_failed[p]));
  end

endmodule
