`timescale 1ns / 1ps

module kvs_xprop_tb;

  localparam int LANES = 4;
  localparam int PARTITIONS = 4;
  localparam realtime CORE_PERIOD_NS = 0.937;
  localparam realtime DMA_PERIOD_NS = 1.25;
  localparam realtime RESET_NS = 20.0;
  localparam int KNOWN_FROM = 1;
  localparam int RUN_LIMIT = 1000;
  localparam int IDLE_CYCLES = 64;
  localparam logic [15:0] SCAN_ID = 16'h5a17;

`ifdef GATE
  localparam bit SCAN_OUT_TIED = 0;
`else
  localparam bit SCAN_OUT_TIED = 1;
`endif

  // clocks and resets
  logic core_clk;
  logic dma_clk;
  logic core_rst_n;
  logic dma_rst_n;
  int   core_cycle;
  int   dma_cycle;
  int   core_release;
  int   dma_release;

  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    dma_clk = 1'b0;
    #0.43;
    forever begin
      dma_clk = 1'b1;
      #(DMA_PERIOD_NS / 2.0);
      dma_clk = 1'b0;
      #(DMA_PERIOD_NS / 2.0);
    end
  end

  initial begin
    core_cycle = 0;
    dma_cycle = 0;
    core_release = -1;
    dma_release = -1;
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge dma_clk) dma_cycle++;

  // ports
  // Every input is driven to a known value from time zero. Inputs change only on falling clock edges,
  // so the netlist and the RTL see the same order of events without delays.
  logic [63:0]      page_tdata [LANES];
  logic             page_tuser [LANES];
  logic             page_tlast [LANES];
  logic             page_tvalid [LANES];
  logic             out_tready;
  wire  [LANES-1:0] page_tready;
  wire  [191:0]     out_tdata;
  wire  [2:0]       out_tdest;
  wire              out_tlast;
  wire              out_tvalid;
  wire  [27:0]      scan_out;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      page_tdata[n] = 64'h0;
      page_tuser[n] = 1'b0;
      page_tlast[n] = 1'b0;
      page_tvalid[n] = 1'b0;
    end
    out_tready = 1'b1;
  end

  kvs_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dma_clk      (dma_clk),
    .dma_rst_n    (dma_rst_n),
    .page0_tdata  (page_tdata[0]),
    .page0_tuser  (page_tuser[0]),
    .page0_tlast  (page_tlast[0]),
    .page0_tvalid (page_tvalid[0]),
    .page0_tready (page_tready[0]),
    .page1_tdata  (page_tdata[1]),
    .page1_tuser  (page_tuser[1]),
    .page1_tlast  (page_tlast[1]),
    .page1_tvalid (page_tvalid[1]),
    .page1_tready (page_tready[1]),
    .page2_tdata  (page_tdata[2]),
    .page2_tuser  (page_tuser[2]),
    .page2_tlast  (page_tlast[2]),
    .page2_tvalid (page_tvalid[2]),
    .page2_tready (page_tready[2]),
    .page3_tdata  (page_tdata[3]),
    .page3_tuser  (page_tuser[3]),
    .page3_tlast  (page_tlast[3]),
    .page3_tvalid (page_tvalid[3]),
    .page3_tready (page_tready[3]),
    .out_tdata    (out_tdata),
    .out_tdest    (out_tdest),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (28'h0),
    .scan_out     (scan_out)
  );

  // checked signals
  // Control outputs, status outputs and the handshakes between the top's blocks must be 0 or 1 from
  // cycle KNOWN_FROM after reset release to the end, where cycle k follows the k-th rising edge of the
  // signal's own clock after release. Data may be unknown while its qualifier is 0: out_tdata and
  // out_tdest while out_tvalid is 0, a lane's head_entry[p] while its head_valid[p] is 0, and the
  // FIFO's write and read beats while their valid is 0. The top's own nets are checked at RTL only,
  // because synthesis does not keep their names, and the lanes' ports at both levels.
  logic report;
  logic [LANES-1:0] lane_failed;
  logic [8:0] port_failed;

  initial report = 1'b0;

  kvs_xprop_probe #(.NAME("page0_tready"), .KNOWN_FROM(KNOWN_FROM)) u_page0_tready (
    .clock(core_clk), .value(page_tready[0]), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(port_failed[0]));

  kvs_xprop_probe #(.NAME("page1_tready"), .KNOWN_FROM(KNOWN_FROM)) u_page1_tready (
    .clock(core_clk), .value(page_tready[1]), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(port_failed[1]));

  kvs_xprop_probe #(.NAME("page2_tready"), .KNOWN_FROM(KNOWN_FROM)) u_page2_tready (
    .clock(core_clk), .value(page_tready[2]), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(port_failed[2]));

  kvs_xprop_probe #(.NAME("page3_tready"), .KNOWN_FROM(KNOWN_FROM)) u_page3_tready (
    .clock(core_clk), .value(page_tready[3]), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(port_failed[3]));

  kvs_xprop_probe #(.NAME("out_tvalid"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_out_tvalid (
    .clock(dma_clk), .value(out_tvalid), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(port_failed[4]));

  kvs_xprop_probe #(.NAME("out_tlast"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_out_tlast (
    .clock(dma_clk), .value(out_tlast), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(port_failed[5]));

  kvs_xprop_probe #(
    .NAME("out_tdest"), .RULE("while out_tvalid"), .CLOCK("dma_clk"), .WIDTH(3), .KNOWN_FROM(KNOWN_FROM)
  ) u_out_tdest (
    .clock(dma_clk), .value(out_tdest), .qualifier(out_tvalid), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(port_failed[6]));

  kvs_xprop_probe #(
    .NAME("out_tdata"), .RULE("while out_tvalid"), .CLOCK("dma_clk"), .WIDTH(192), .KNOWN_FROM(KNOWN_FROM)
  ) u_out_tdata (
    .clock(dma_clk), .value(out_tdata), .qualifier(out_tvalid), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(port_failed[7]));

  kvs_xprop_probe #(
    .NAME("scan_out"), .RULE(SCAN_OUT_TIED ? "always" : "while scan_en"), .WIDTH(28), .KNOWN_FROM(KNOWN_FROM)
  ) u_scan_out (
    .clock(core_clk), .value(scan_out), .qualifier(SCAN_OUT_TIED), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(port_failed[8]));

  // lane ports
  kvs_xprop_lane #(.INSTANCE("u_lane0"), .KNOWN_FROM(KNOWN_FROM), .SCAN_OUT_TIED(SCAN_OUT_TIED)) u_lane0_probes (
    .core_clk(core_clk), .cycle(core_cycle), .release_cycle(core_release), .report(report), .scan_en(1'b0),
    .rst_n(dut.u_lane0.rst_n), .page_tready(dut.u_lane0.page_tready), .head_entry(dut.u_lane0.head_entry),
    .head_valid(dut.u_lane0.head_valid), .queue_empty(dut.u_lane0.queue_empty), .head_pop(dut.u_lane0.head_pop),
    .progress_key(dut.u_lane0.progress_key), .progress_length(dut.u_lane0.progress_length),
    .progress_done(dut.u_lane0.progress_done), .scan_id(dut.u_lane0.scan_id),
    .error_count(dut.u_lane0.error_count), .drain_done(dut.u_lane0.drain_done),
    .scan_out(dut.u_lane0.scan_out), .failed(lane_failed[0]));

  kvs_xprop_lane #(.INSTANCE("u_lane1"), .KNOWN_FROM(KNOWN_FROM), .SCAN_OUT_TIED(SCAN_OUT_TIED)) u_lane1_probes (
    .core_clk(core_clk), .cycle(core_cycle), .release_cycle(core_release), .report(report), .scan_en(1'b0),
    .rst_n(dut.u_lane1.rst_n), .page_tready(dut.u_lane1.page_tready), .head_entry(dut.u_lane1.head_entry),
    .head_valid(dut.u_lane1.head_valid), .queue_empty(dut.u_lane1.queue_empty), .head_pop(dut.u_lane1.head_pop),
    .progress_key(dut.u_lane1.progress_key), .progress_length(dut.u_lane1.progress_length),
    .progress_done(dut.u_lane1.progress_done), .scan_id(dut.u_lane1.scan_id),
    .error_count(dut.u_lane1.error_count), .drain_done(dut.u_lane1.drain_done),
    .scan_out(dut.u_lane1.scan_out), .failed(lane_failed[1]));

  kvs_xprop_lane #(.INSTANCE("u_lane2"), .KNOWN_FROM(KNOWN_FROM), .SCAN_OUT_TIED(SCAN_OUT_TIED)) u_lane2_probes (
    .core_clk(core_clk), .cycle(core_cycle), .release_cycle(core_release), .report(report), .scan_en(1'b0),
    .rst_n(dut.u_lane2.rst_n), .page_tready(dut.u_lane2.page_tready), .head_entry(dut.u_lane2.head_entry),
    .head_valid(dut.u_lane2.head_valid), .queue_empty(dut.u_lane2.queue_empty), .head_pop(dut.u_lane2.head_pop),
    .progress_key(dut.u_lane2.progress_key), .progress_length(dut.u_lane2.progress_length),
    .progress_done(dut.u_lane2.progress_done), .scan_id(dut.u_lane2.scan_id),
    .error_count(dut.u_lane2.error_count), .drain_done(dut.u_lane2.drain_done),
    .scan_out(dut.u_lane2.scan_out), .failed(lane_failed[2]));

  kvs_xprop_lane #(.INSTANCE("u_lane3"), .KNOWN_FROM(KNOWN_FROM), .SCAN_OUT_TIED(SCAN_OUT_TIED)) u_lane3_probes (
    .core_clk(core_clk), .cycle(core_cycle), .release_cycle(core_release), .report(report), .scan_en(1'b0),
    .rst_n(dut.u_lane3.rst_n), .page_tready(dut.u_lane3.page_tready), .head_entry(dut.u_lane3.head_entry),
    .head_valid(dut.u_lane3.head_valid), .queue_empty(dut.u_lane3.queue_empty), .head_pop(dut.u_lane3.head_pop),
    .progress_key(dut.u_lane3.progress_key), .progress_length(dut.u_lane3.progress_length),
    .progress_done(dut.u_lane3.progress_done), .scan_id(dut.u_lane3.scan_id),
    .error_count(dut.u_lane3.error_count), .drain_done(dut.u_lane3.drain_done),
    .scan_out(dut.u_lane3.scan_out), .failed(lane_failed[3]));

  // the top's own nets
  logic inner_failed;

`ifdef GATE
  assign inner_failed = 1'b0;
`else
  logic [19:0] net_failed;

  assign inner_failed = |net_failed;

  kvs_xprop_probe #(.NAME("core_reset"), .KNOWN_FROM(KNOWN_FROM)) u_core_reset (
    .clock(core_clk), .value(dut.core_reset), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[0]));

  kvs_xprop_probe #(.NAME("core_fifo_hold"), .KNOWN_FROM(KNOWN_FROM)) u_core_fifo_hold (
    .clock(core_clk), .value(dut.core_fifo_hold), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[1]));

  kvs_xprop_probe #(.NAME("core_fifo_clear"), .KNOWN_FROM(KNOWN_FROM)) u_core_fifo_clear (
    .clock(core_clk), .value(dut.core_fifo_clear), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[2]));

  kvs_xprop_probe #(.NAME("merge_valid"), .WIDTH(PARTITIONS), .KNOWN_FROM(KNOWN_FROM)) u_merge_valid (
    .clock(core_clk), .value(dut.merge_valid), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[3]));

  kvs_xprop_probe #(.NAME("merge_take"), .WIDTH(PARTITIONS), .KNOWN_FROM(KNOWN_FROM)) u_merge_take (
    .clock(core_clk), .value(dut.merge_take), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[4]));

  kvs_xprop_probe #(.NAME("write_valid"), .KNOWN_FROM(KNOWN_FROM)) u_write_valid (
    .clock(core_clk), .value(dut.write_valid), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[5]));

  kvs_xprop_probe #(.NAME("write_ready"), .KNOWN_FROM(KNOWN_FROM)) u_write_ready (
    .clock(core_clk), .value(dut.write_ready), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[6]));

  kvs_xprop_probe #(.NAME("write_index"), .WIDTH(7), .KNOWN_FROM(KNOWN_FROM)) u_write_index (
    .clock(core_clk), .value(dut.write_index), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[7]));

  kvs_xprop_probe #(.NAME("taken_index"), .WIDTH(7), .KNOWN_FROM(KNOWN_FROM)) u_taken_index (
    .clock(core_clk), .value(dut.taken_index), .qualifier(1'b1), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[8]));

  kvs_xprop_probe #(
    .NAME("write_last"), .RULE("while write_valid"), .KNOWN_FROM(KNOWN_FROM)
  ) u_write_last (
    .clock(core_clk), .value(dut.write_last), .qualifier(dut.write_valid), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[9]));

  kvs_xprop_probe #(
    .NAME("write_dest"), .RULE("while write_valid"), .WIDTH(3), .KNOWN_FROM(KNOWN_FROM)
  ) u_write_dest (
    .clock(core_clk), .value(dut.write_dest), .qualifier(dut.write_valid), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[10]));

  kvs_xprop_probe #(
    .NAME("write_data"), .RULE("while write_valid"), .WIDTH(192), .KNOWN_FROM(KNOWN_FROM)
  ) u_write_data (
    .clock(core_clk), .value(dut.write_data), .qualifier(dut.write_valid), .cycle(core_cycle),
    .release_cycle(core_release), .report(report), .failed(net_failed[11]));

  kvs_xprop_probe #(.NAME("dma_reset"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_dma_reset (
    .clock(dma_clk), .value(dut.dma_reset), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[12]));

  kvs_xprop_probe #(.NAME("dma_fifo_hold"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_dma_fifo_hold (
    .clock(dma_clk), .value(dut.dma_fifo_hold), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[13]));

  kvs_xprop_probe #(.NAME("dma_fifo_clear"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_dma_fifo_clear (
    .clock(dma_clk), .value(dut.dma_fifo_clear), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[14]));

  kvs_xprop_probe #(.NAME("read_valid"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_read_valid (
    .clock(dma_clk), .value(dut.read_valid), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[15]));

  kvs_xprop_probe #(.NAME("read_accept"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_read_accept (
    .clock(dma_clk), .value(dut.read_accept), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[16]));

  kvs_xprop_probe #(.NAME("beat_taken"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)) u_beat_taken (
    .clock(dma_clk), .value(dut.beat_taken), .qualifier(1'b1), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[17]));

  kvs_xprop_probe #(
    .NAME("read_last"), .RULE("while read_valid"), .CLOCK("dma_clk"), .KNOWN_FROM(KNOWN_FROM)
  ) u_read_last (
    .clock(dma_clk), .value(dut.read_last), .qualifier(dut.read_valid), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[18]));

  kvs_xprop_probe #(
    .NAME("read_dest"), .RULE("while read_valid"), .CLOCK("dma_clk"), .WIDTH(3), .KNOWN_FROM(KNOWN_FROM)
  ) u_read_dest (
    .clock(dma_clk), .value(dut.read_dest), .qualifier(dut.read_valid), .cycle(dma_cycle),
    .release_cycle(dma_release), .report(report), .failed(net_failed[19]));
`endif

  // page stream driver
  task automatic send_beat(input int lane, input logic [63:0] data, input logic user, input logic last);
    bit taken;
    page_tdata[lane] <= data;
    page_tuser[lane] <= user;
    page_tlast[lane] <= last;
    page_tvalid[lane] <= 1'b1;
    do begin
      taken = page_tready[lane] === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    page_tdata[lane] <= 64'h0;
    page_tuser[lane] <= 1'b0;
    page_tlast[lane] <= 1'b0;
    page_tvalid[lane] <= 1'b0;
  endtask

  // page bytes of each lane, byte i in bits 8*i+7 to 8*i
  localparam int PAGE_BYTES = 8 + 13 * PARTITIONS + 8;

  logic [8*PAGE_BYTES-1:0] page [LANES];

  // partition of a five-byte key, from the CRC32C of its first eight bytes zero padded
  function automatic int key_partition(input logic [39:0] key);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int i = 0; i < 8; i++) begin
      crc = crc ^ {24'h0, (i < 5) ? key[39-8*i -: 8] : 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82f63b78) : (crc >> 1);
      end
    end
    crc = ~crc;
    return int'((32'(crc[31:16]) * PARTITIONS) >> 16);
  endfunction

  task automatic send_scan(input int lane);
    logic [39:0]           key;
    int                    partition;
    int                    length;
    logic [PARTITIONS-1:0] covered;

    // table write: way 0, bucket 0x21
    send_beat(lane, {32'h0badf00d, 8'h00, 8'h21, 8'h00, 8'h03}, 1'b1, 1'b0);
    send_beat(lane, {32'h0, 32'h00000010}, 1'b1, 1'b1);

    // scan begin: every key, low bound of length 0, high bound 16 bytes of 0xff
    send_beat(lane, {16'h0, 8'd16, 8'd0, SCAN_ID, 8'h00, 8'h01}, 1'b1, 1'b0);
    send_beat(lane, 64'h0, 1'b1, 1'b0);
    send_beat(lane, 64'h0, 1'b1, 1'b0);
    send_beat(lane, {64{1'b1}}, 1'b1, 1'b0);
    send_beat(lane, {64{1'b1}}, 1'b1, 1'b1);

    // one page with a record for each partition in ascending key order, then a terminator
    page[lane] = '0;
    page[lane][13:0] = 14'(lane + 1);
    length = 8;
    covered = '0;
    for (int last_byte = 8'h41; last_byte <= 8'hff; last_byte++) begin
      key = {"kvs", 8'h30 + 8'(lane), 8'(last_byte)};
      partition = key_partition(key);
      if (!covered[partition]) begin
        covered[partition] = 1'b1;
        page[lane][8*length +: 104] = {key[7:0], key[15:8], key[23:16], key[31:24], key[39:32],
                                       24'h0, 8'(last_byte), 16'd0, 8'h00, 8'd5};
        length += 13;
      end
    end
    length += 1;
    for (int i = 0; i < length; i += 8) begin
      send_beat(lane, page[lane][8*i +: 64], 1'b0, i + 8 >= length);
    end

    // scan end
    send_beat(lane, {56'h0, 8'h02}, 1'b1, 1'b1);
  endtask

  // output stream
  // The host stalls one dma_clk cycle in four. A beat counts when out_tvalid is 1 at the falling edge
  // before the rising edge that sees out_tready at 1. Every lane sends one entry to each partition.
  int entries;
  int end_beats;
  bit run_error;

  initial begin
    entries = 0;
    end_beats = 0;
    run_error = 0;
  end

  always @(negedge dma_clk) begin
    if (dma_release >= 0) begin
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if (out_tlast) begin
          end_beats++;
          if (out_tdata[15:0] !== SCAN_ID || out_tdata[23:16] !== 8'd0 || out_tdata[63:32] !== 32'(LANES)) begin
            run_error = 1;
            $display("FAIL xprop: end-of-scan beat for partition %0d reads %h", out_tdest, out_tdata[127:0]);
          end
        end else begin
          entries++;
        end
      end
      out_tready <= (dma_cycle % 4) != 0;
    end
  end

  // report and end
  logic overall_failed;

  assign overall_failed = |port_failed | |lane_failed | inner_failed | run_error;

  task automatic conclude();
    report = 1'b1;
    #0.001;
    if (overall_failed) begin
      $fatal(1, "FAIL xprop: unknown value or wrong stream after reset release");
    end
    $display("PASS xprop: every checked signal known from cycle %0d after reset release to cycle %0d",
             KNOWN_FROM, core_cycle - core_release);
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (core_release >= 0 && core_cycle - core_release > RUN_LIMIT) begin
      run_error = 1;
      $display("FAIL xprop: no end after %0d core_clk cycles, page_tready %b, %0d entries, %0d end-of-scan beats",
               RUN_LIMIT, page_tready, entries, end_beats);
      conclude();
    end
  end

  // sequence
  initial begin
    core_rst_n = 1'b0;
    dma_rst_n = 1'b0;

    // both resets for exactly the specified minimum, released between clock edges
    #(RESET_NS);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    core_release = core_cycle;
    dma_release = dma_cycle;
    $display("xprop: resets released at %0.3f ns, after %0d core_clk and %0d dma_clk edges", $realtime,
             core_release, dma_release);

    // idle until every lane has cleared its version table
    @(negedge core_clk);
    while (page_tready !== {LANES{1'b1}}) begin
      @(negedge core_clk);
    end
    $display("xprop: every page_tready high at core_clk cycle %0d", core_cycle - core_release);

    // one short scan on every lane
    fork
      send_scan(0);
      send_scan(1);
      send_scan(2);
      send_scan(3);
    join

    while (end_beats < PARTITIONS) begin
      @(negedge core_clk);
    end
    $display("xprop: scan drained at core_clk cycle %0d, %0d entries and %0d end-of-scan beats",
             core_cycle - core_release, entries, end_beats);
    if (entries != LANES * PARTITIONS) begin
      run_error = 1;
      $display("FAIL xprop: expected %0d entries, saw %0d", LANES * PARTITIONS, entries);
    end

    repeat (IDLE_CYCLES) @(negedge core_clk);
    conclude();
  end

endmodule
