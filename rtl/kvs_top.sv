module kvs_top
  import kvs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dma_clk,
  input  logic         dma_rst_n,

  input  logic [63:0]  page0_tdata,
  input  logic         page0_tuser,
  input  logic         page0_tlast,
  input  logic         page0_tvalid,
  output logic         page0_tready,
  input  logic [63:0]  page1_tdata,
  input  logic         page1_tuser,
  input  logic         page1_tlast,
  input  logic         page1_tvalid,
  output logic         page1_tready,
  input  logic [63:0]  page2_tdata,
  input  logic         page2_tuser,
  input  logic         page2_tlast,
  input  logic         page2_tvalid,
  output logic         page2_tready,
  input  logic [63:0]  page3_tdata,
  input  logic         page3_tuser,
  input  logic         page3_tlast,
  input  logic         page3_tvalid,
  output logic         page3_tready,

  output logic [191:0] out_tdata,
  output logic [2:0]   out_tdest,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // resets
  logic             core_reset;
  logic             dma_reset;
  logic [LANES-1:0] lane_rst_n;
  logic             core_fifo_hold;
  logic             core_fifo_clear;
  logic             dma_fifo_hold;
  logic             dma_fifo_clear;
  logic             dma_core_in_reset;

  kvs_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .dma_reset(dma_reset),
    .lane_rst_n(lane_rst_n),
    .core_fifo_hold(core_fifo_hold),
    .core_fifo_clear(core_fifo_clear),
    .dma_fifo_hold(dma_fifo_hold),
    .dma_fifo_clear(dma_fifo_clear),
    .dma_core_in_reset(dma_core_in_reset)
  );

  // page streams
  logic [63:0]      page_tdata [LANES];
  logic [LANES-1:0] page_tuser;
  logic [LANES-1:0] page_tlast;
  logic [LANES-1:0] page_tvalid;
  logic [LANES-1:0] page_tready;

  assign page_tdata[0] = page0_tdata;
  assign page_tdata[1] = page1_tdata;
  assign page_tdata[2] = page2_tdata;
  assign page_tdata[3] = page3_tdata;
  assign page_tuser = {page3_tuser, page2_tuser, page1_tuser, page0_tuser};
  assign page_tlast = {page3_tlast, page2_tlast, page1_tlast, page0_tlast};
  assign page_tvalid = {page3_tvalid, page2_tvalid, page1_tvalid, page0_tvalid};
  assign page0_tready = page_tready[0];
  assign page1_tready = page_tready[1];
  assign page2_tready = page_tready[2];
  assign page3_tready = page_tready[3];

  // lanes
  logic [PARTITIONS*ENTRY_WIDTH-1:0] lane_head_entry [LANES];
  logic [PARTITIONS-1:0]             lane_head_valid [LANES];
  logic [PARTITIONS-1:0]             lane_queue_empty [LANES];
  logic [PARTITIONS-1:0]             lane_head_pop [LANES];
  logic [KEY_WIDTH-1:0]              lane_progress_key [LANES];
  logic [LENGTH_WIDTH-1:0]           lane_progress_length [LANES];
  logic [LANES-1:0]                  lane_progress_done;
  logic [15:0]                       lane_scan_id [LANES];
  logic [LANES*16-1:0]               lane_error_count;
  logic                              drain_done;

  kvs_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[0]),
    .page_tdata(page_tdata[0]),
    .page_tuser(page_tuser[0]),
    .page_tlast(page_tlast[0]),
    .page_tvalid(page_tvalid[0]),
    .page_tready(page_tready[0]),
    .head_entry(lane_head_entry[0]),
    .head_valid(lane_head_valid[0]),
    .queue_empty(lane_queue_empty[0]),
    .head_pop(lane_head_pop[0]),
    .progress_key(lane_progress_key[0]),
    .progress_length(lane_progress_length[0]),
    .progress_done(lane_progress_done[0]),
    .scan_id(lane_scan_id[0]),
    .error_count(lane_error_count[0 +: 16]),
    .drain_done(drain_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 +: LANE_CHAINS]),
    .scan_out(scan_out[4 +: LANE_CHAINS])
  );

  kvs_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[1]),
    .page_tdata(page_tdata[1]),
    .page_tuser(page_tuser[1]),
    .page_tlast(page_tlast[1]),
    .page_tvalid(page_tvalid[1]),
    .page_tready(page_tready[1]),
    .head_entry(lane_head_entry[1]),
    .head_valid(lane_head_valid[1]),
    .queue_empty(lane_queue_empty[1]),
    .head_pop(lane_head_pop[1]),
    .progress_key(lane_progress_key[1]),
    .progress_length(lane_progress_length[1]),
    .progress_done(lane_progress_done[1]),
    .scan_id(lane_scan_id[1]),
    .error_count(lane_error_count[16 +: 16]),
    .drain_done(drain_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 + LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[4 + LANE_CHAINS +: LANE_CHAINS])
  );

  kvs_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[2]),
    .page_tdata(page_tdata[2]),
    .page_tuser(page_tuser[2]),
    .page_tlast(page_tlast[2]),
    .page_tvalid(page_tvalid[2]),
    .page_tready(page_tready[2]),
    .head_entry(lane_head_entry[2]),
    .head_valid(lane_head_valid[2]),
    .queue_empty(lane_queue_empty[2]),
    .head_pop(lane_head_pop[2]),
    .progress_key(lane_progress_key[2]),
    .progress_length(lane_progress_length[2]),
    .progress_done(lane_progress_done[2]),
    .scan_id(lane_scan_id[2]),
    .error_count(lane_error_count[32 +: 16]),
    .drain_done(drain_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[4 + 2*LANE_CHAINS +: LANE_CHAINS])
  );

  kvs_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[3]),
    .page_tdata(page_tdata[3]),
    .page_tuser(page_tuser[3]),
    .page_tlast(page_tlast[3]),
    .page_tvalid(page_tvalid[3]),
    .page_tready(page_tready[3]),
    .head_entry(lane_head_entry[3]),
    .head_valid(lane_head_valid[3]),
    .queue_empty(lane_queue_empty[3]),
    .head_pop(lane_head_pop[3]),
    .progress_key(lane_progress_key[3]),
    .progress_length(lane_progress_length[3]),
    .progress_done(lane_progress_done[3]),
    .scan_id(lane_scan_id[3]),
    .error_count(lane_error_count[48 +: 16]),
    .drain_done(drain_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[4 + 3*LANE_CHAINS +: LANE_CHAINS])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // merges
  logic [PARTITIONS-1:0]             merge_valid;
  logic [PARTITIONS*ENTRY_WIDTH-1:0] merge_entry;
  logic [PARTITIONS-1:0]             merge_take;
  logic [LANES*PARTITIONS-1:0]       all_queue_empty;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_merge
    logic [LANES*ENTRY_WIDTH-1:0]  head_entry;
    logic [LANES-1:0]              head_valid;
    logic [LANES-1:0]              queue_empty;
    logic [LANES-1:0]              head_pop;
    logic [LANES*KEY_WIDTH-1:0]    progress_key;
    logic [LANES*LENGTH_WIDTH-1:0] progress_length;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign head_entry[l*ENTRY_WIDTH +: ENTRY_WIDTH] = lane_head_entry[l][p*ENTRY_WIDTH +: ENTRY_WIDTH];
      assign head_valid[l] = lane_head_valid[l][p];
      assign queue_empty[l] = lane_queue_empty[l][p];
      assign lane_head_pop[l][p] = head_pop[l];
      assign progress_key[l*KEY_WIDTH +: KEY_WIDTH] = lane_progress_key[l];
      assign progress_length[l*LENGTH_WIDTH +: LENGTH_WIDTH] = lane_progress_length[l];
      assign all_queue_empty[l*PARTITIONS + p] = lane_queue_empty[l][p];
    end

    kvs_merge u_merge (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .head_entry(head_entry),
      .head_valid(head_valid),
      .queue_empty(queue_empty),
      .progress_key(progress_key),
      .progress_length(progress_length),
      .progress_done(lane_progress_done),
      .head_pop(head_pop),
      .output_valid(merge_valid[p]),
      .output_entry(merge_entry[p*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .output_take(merge_take[p])
    );
  end

  // fifo writer
  logic                   write_valid;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic [2:0]             write_dest;
  logic                   write_last;
  logic                   write_ready;
  logic [6:0]             write_index;
  logic [6:0]             taken_index;

  kvs_fifo_writer u_fifo_writer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .fifo_clear(core_fifo_clear),
    .merge_valid(merge_valid),
    .merge_entry(merge_entry),
    .merge_take(merge_take),
    .progress_done(lane_progress_done),
    .queue_empty(all_queue_empty),
    .scan_id(lane_scan_id[0]),
    .error_count(lane_error_count),
    .drain_done(drain_done),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_dest(write_dest),
    .write_last(write_last),
    .write_ready(write_ready),
    .write_index(write_index),
    .taken_index(taken_index)
  );

  // clock crossing
  logic                   read_valid;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic [2:0]             read_dest;
  logic                   read_last;
  logic                   read_accept;
  logic                   beat_taken;

  kvs_async_fifo u_async_fifo (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_hold(core_fifo_hold),
    .core_clear(core_fifo_clear),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_dest(write_dest),
    .write_last(write_last),
    .write_ready(write_ready),
    .write_index(write_index),
    .taken_index(taken_index),
    .dma_clk(dma_clk),
    .dma_reset(dma_reset),
    .dma_hold(dma_fifo_hold),
    .dma_clear(dma_fifo_clear),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_dest(read_dest),
    .read_last(read_last),
    .read_accept(read_accept),
    .beat_taken(beat_taken)
  );

  // output stream
  kvs_out_stream u_out_stream (
    .dma_clk(dma_clk),
    .dma_reset(dma_reset),
    .dma_hold(dma_fifo_hold),
    .dma_clear(dma_fifo_clear),
    .core_reset_seen(dma_core_in_reset),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_dest(read_dest),
    .read_last(read_last),
    .read_accept(read_accept),
    .beat_taken(beat_taken),
    .out_tdata(out_tdata),
    .out_tdest(out_tdest),
    .out_tlast(out_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready)
  );

endmodule
