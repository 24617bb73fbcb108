module kvs_tb;

  import kvs_pkg::*;
  import kvs_ref_pkg::*;

  typedef struct packed {
    logic way;
    logic [7:0] bucket;
    logic [31:0] tag;
    logic [31:0] sequence_number;
  } table_write_t;

  typedef struct packed {
    logic [191:0] data;
    logic [2:0] dest;
    logic last;
  } out_beat_t;

  localparam realtime DMA_PERIOD_NS = 1.25;
  localparam int READY_FALL_EDGE = 5;
  localparam int VALID_FALL_EDGE = 3;
  localparam int TABLE_CLEAR_CYCLES = 256;
  // synchronizer, both lane reset registers, table clear, page_tready
  localparam int READY_RISE_EDGE = 4 + TABLE_CLEAR_CYCLES + 2;
  localparam realtime RESET_MIN_NS = 20.0;

  // clocks and resets
  logic core_clk;
  logic dma_clk;
  logic core_rst_n;
  logic dma_rst_n;
  realtime core_period_ns;
  realtime core_high_ns;
  realtime core_low_ns;
  realtime dma_high_ns;
  realtime dma_low_ns;
  realtime core_last_rise;
  realtime core_next_rise;
  realtime dma_last_rise;
  realtime dma_next_rise;

  // ports
  logic [63:0] page_tdata[LANES];
  logic page_tuser[LANES];
  logic page_tlast[LANES];
  logic page_tvalid[LANES];
  logic page_tready[LANES];
  logic [191:0] out_tdata;
  logic [2:0] out_tdest;
  logic out_tlast;
  logic out_tvalid;
  logic out_tready;
  logic [27:0] scan_out;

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
    .scan_in      (28'd0),
    .scan_out     (scan_out)
  );

  kvs_reference reference;
  string test_name;
  int seed;
  longint core_cycle;

  // clock generation
  initial begin
    core_period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    dma_high_ns = $floor(DMA_PERIOD_NS * 500.0) / 1000.0;
    dma_low_ns = DMA_PERIOD_NS - dma_high_ns;
  end

  initial begin
    core_clk = 0;
    core_last_rise = -10.0;
    #0.1;
    forever begin
      core_clk = 1;
      core_last_rise = $realtime;
      core_next_rise = $realtime + core_period_ns;
      #(core_high_ns);
      core_clk = 0;
      #(core_low_ns);
    end
  end

  initial begin
    dma_clk = 0;
    dma_last_rise = -10.0;
    #0.43;
    forever begin
      dma_clk = 1;
      dma_last_rise = $realtime;
      dma_next_rise = $realtime + DMA_PERIOD_NS;
      #(dma_high_ns);
      dma_clk = 0;
      #(dma_low_ns);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // page drivers
  beat_t current_beat[LANES];
  bit holding[LANES];
  bit presenting_bait[LANES];
  bit bait_mode;
  int accepted[LANES];
  int bait_accepted[LANES];
  int release_limit[LANES];
  int gap_percent[LANES];
  int stall_run[LANES];
  bit window_on;
  int window_valid[LANES];
  int window_taken[LANES];
  bit must_accept[LANES];
  int must_accept_valid[LANES];
  int must_accept_missed[LANES];

  function automatic beat_t bait_beat();
    beat_t beat;
    beat.data = {8'd16, 8'd16, 8'd16, 8'd16, 8'hde, 8'had, 8'($urandom), OP_SCAN_BEGIN};
    beat.user = 1;
    beat.last = 0;
    return beat;
  endfunction

  always @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (page_tvalid[n] && page_tready[n]) begin
        if (presenting_bait[n]) begin
          bait_accepted[n]++;
        end else begin
          accepted[n]++;
        end
        holding[n] = 0;
      end
      stall_run[n] = (page_tvalid[n] && !page_tready[n]) ? stall_run[n] + 1 : 0;
      if (window_on && page_tvalid[n]) begin
        window_valid[n]++;
        if (page_tready[n]) begin
          window_taken[n]++;
        end
      end
      if (must_accept[n] && page_tvalid[n]) begin
        must_accept_valid[n]++;
        if (!page_tready[n]) begin
          must_accept_missed[n]++;
        end
      end

      if (bait_mode) begin
        if (!holding[n] || !presenting_bait[n]) begin
          current_beat[n] = bait_beat();
          holding[n] = 1;
          presenting_bait[n] = 1;
        end
      end else begin
        if (presenting_bait[n]) begin
          holding[n] = 0;
          presenting_bait[n] = 0;
        end
        if (!holding[n] && reference.beat_queue[n].size() > 0 &&
            (release_limit[n] < 0 || accepted[n] < release_limit[n]) &&
            $urandom_range(99) >= gap_percent[n]) begin
          current_beat[n] = reference.beat_queue[n].pop_front();
          holding[n] = 1;
        end
      end
      page_tvalid[n] <= holding[n];
      page_tdata[n] <= current_beat[n].data;
      page_tuser[n] <= current_beat[n].user;
      page_tlast[n] <= current_beat[n].last;
    end
  end

  // output stream monitor
  bit monitor_on;
  int out_ready_percent;
  int out_ready_budget;
  bit out_ready_force;
  logic previous_valid;
  logic previous_taken;
  logic [191:0] previous_data;
  logic [2:0] previous_dest;
  logic previous_last;
  logic previous_dma_rst_n;
  event beat_event;
  int time_dest;
  bit time_on;
  realtime entry_times[$];
  bit empty_seen;
  bit log_on;
  out_beat_t out_log[$];

  always @(posedge dma_clk) begin
    if (monitor_on) begin
      if (previous_valid && !previous_taken && dma_rst_n && previous_dma_rst_n) begin
        if (!out_tvalid) begin
          reference.fail("out_tvalid fell before out_tready");
        end else if (out_tdata != previous_data || out_tdest != previous_dest || out_tlast != previous_last) begin
          reference.fail("out_ beat changed while out_tvalid waited for out_tready");
        end
      end
      if (out_tvalid && out_tready) begin
        reference.receive(out_tdata, out_tdest, out_tlast);
        if (time_on && int'(out_tdest) == time_dest && !out_tlast) begin
          entry_times.push_back($realtime);
        end
        if (log_on) begin
          out_log.push_back({out_tdata, out_tdest, out_tlast});
        end
        -> beat_event;
      end
      if (time_on && !out_tvalid && out_tready) begin
        empty_seen = 1;
      end
    end
    previous_valid = out_tvalid;
    previous_taken = out_tvalid && out_tready;
    previous_data = out_tdata;
    previous_dest = out_tdest;
    previous_last = out_tlast;
    previous_dma_rst_n = dma_rst_n;
    if (out_ready_budget >= 0) begin
      if (out_tvalid && out_tready && monitor_on && out_ready_budget > 0) begin
        out_ready_budget--;
      end
      out_tready <= out_ready_force || out_ready_budget > 0;
    end else begin
      out_tready <= out_ready_force || ($urandom_range(99) < out_ready_percent);
    end
  end

  // beats of other partitions that pass a partition whose entries are all queued
  bit pass_watch;
  int pass_waiting[PARTITIONS];
  int pass_run[PARTITIONS];
  int pass_most[PARTITIONS];

  always @(posedge dma_clk) begin
    if (pass_watch && out_tvalid && out_tready && !out_tlast) begin
      for (int d = 0; d < PARTITIONS; d++) begin
        if (int'(out_tdest) == d) begin
          pass_run[d] = 0;
          if (pass_waiting[d] > 0) begin
            pass_waiting[d]--;
          end
        end else if (pass_waiting[d] > 0) begin
          pass_run[d]++;
          if (pass_run[d] > pass_most[d]) begin
            pass_most[d] = pass_run[d];
          end
        end
      end
    end
  end

  // reset behaviour at the ports
  int core_fall_edges;
  int core_rise_edges;
  bit ready_seen[LANES];
  int dma_fall_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
      if (core_fall_edges > READY_FALL_EDGE) begin
        for (int n = 0; n < LANES; n++) begin
          if (page_tready[n]) begin
            reference.fail($sformatf("R15 page%0d_tready high %0d core_clk edges into the core reset", n,
                                     core_fall_edges));
          end
        end
      end
    end else if (core_rise_edges < 1000000) begin
      core_rise_edges++;
      core_fall_edges = 0;
      for (int n = 0; n < LANES; n++) begin
        if (core_rise_edges < READY_RISE_EDGE && page_tready[n]) begin
          reference.fail($sformatf("page%0d_tready high %0d cycles after the core reset, before the table clear ends",
                                   n, core_rise_edges));
        end
        if (core_rise_edges > TABLE_CLEAR_CYCLES && page_tready[n]) begin
          ready_seen[n] = 1;
        end
        if (core_rise_edges <= TABLE_CLEAR_CYCLES) begin
          ready_seen[n] = 0;
        end
        if (core_rise_edges == TABLE_CLEAR_CYCLES + 64 && !ready_seen[n] && page_tvalid[n] &&
            !presenting_bait[n]) begin
          reference.fail($sformatf("page%0d_tready still low %0d cycles after the core reset", n,
                                   core_rise_edges));
        end
      end
    end
  end

  always @(posedge dma_clk) begin
    if (!dma_rst_n) begin
      dma_fall_edges++;
      if (dma_fall_edges > VALID_FALL_EDGE && out_tvalid && monitor_on) begin
        reference.fail($sformatf("out_tvalid high %0d dma_clk edges into the dma reset", dma_fall_edges));
      end
    end else begin
      dma_fall_edges = 0;
    end
  end

  // reset pins change away from every clock edge
  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return (now - core_last_rise < 0.004) || (core_next_rise - now < 0.004) ||
           (now - dma_last_rise < 0.004) || (dma_next_rise - now < 0.004);
  endfunction

  task automatic avoid_edges();
    while (near_edge()) begin
      #0.005;
    end
  endtask

  // stimulus construction
  record_t lane_records[LANES][$];
  table_write_t lane_writes[LANES][$];
  int page_counter[LANES];
  int config_extra_percent;
  int recovery_clusters;
  int recovery_partition;

  function automatic key_t make_key(logic [31:0] prefix, int length, int partition);
    key_t key;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      key.text = '0;
      key.length = 5'(length);
      for (int i = 0; i < length; i++) begin
        key.text[127 - 8 * i -: 8] = (i < 4) ? prefix[31 - 8 * i -: 8] : 8'($urandom);
      end
      if (partition < 0 || key_partition(key) == partition) begin
        return key;
      end
    end
    reference.stimulus_fault("no key found for the partition");
    return key;
  endfunction

  function automatic key_t text_key(string text, int length);
    key_t key;
    key.text = '0;
    key.length = 5'(length);
    for (int i = 0; i < length && i < text.len(); i++) begin
      key.text[127 - 8 * i -: 8] = text[i];
    end
    return key;
  endfunction

  function automatic key_t all_keys_high();
    key_t key;
    key.text = '1;
    key.length = 5'd16;
    return key;
  endfunction

  function automatic record_t make_record(key_t key, int value_length, logic [31:0] sequence_number);
    record_t record;
    record.key = key;
    record.value_length = 16'(value_length);
    record.sequence_number = sequence_number;
    return record;
  endfunction

  function automatic int record_bytes(record_t record);
    return 8 + int'(record.key.length) + int'(record.value_length);
  endfunction

  function automatic void append_record(ref byte_queue_t data, input record_t record);
    data.push_back({3'd0, record.key.length});
    data.push_back(8'($urandom));
    data.push_back(record.value_length[7:0]);
    data.push_back(record.value_length[15:8]);
    for (int i = 0; i < 4; i++) begin
      data.push_back(record.sequence_number[8 * i +: 8]);
    end
    for (int i = 0; i < int'(record.key.length); i++) begin
      data.push_back(key_byte(record.key, i));
    end
    for (int i = 0; i < int'(record.value_length); i++) begin
      data.push_back(8'($urandom));
    end
  endfunction

  function automatic void page_header(ref byte_queue_t data, input int lane);
    logic [13:0] index;
    index = 14'(page_counter[lane]);
    page_counter[lane]++;
    data.push_back(index[7:0]);
    data.push_back({2'($urandom), index[13:8]});
    for (int i = 0; i < 6; i++) begin
      data.push_back(8'($urandom));
    end
  endfunction

  // a record terminator is written whenever the page does not end on the last record byte
  function automatic void finish_page(ref byte_queue_t data, input bit terminate);
    if (terminate || data.size() % 8 != 0) begin
      data.push_back(8'd0);
      while (data.size() % 8 != 0) begin
        data.push_back(8'($urandom));
      end
      if ($urandom_range(3) == 0) begin
        for (int i = 0; i < 8 * $urandom_range(1, 3); i++) begin
          data.push_back(8'($urandom));
        end
      end
    end
  endfunction

  function automatic void stage_page(int lane, record_t records[$], bit terminate);
    byte_queue_t data;
    page_header(data, lane);
    foreach (records[i]) begin
      append_record(data, records[i]);
    end
    finish_page(data, terminate);
    if (data.size() > PAGE_LIMIT) begin
      reference.stimulus_fault("page over 16 KiB");
    end
    reference.stage(lane, data, 0);
  endfunction

  function automatic void stage_records(int lane, record_t records[$], int page_bytes);
    record_t page[$];
    int size;
    size = 8;
    foreach (records[i]) begin
      if (page.size() > 0 && size + record_bytes(records[i]) > page_bytes) begin
        stage_page(lane, page, $urandom_range(1));
        page.delete();
        size = 8;
      end
      page.push_back(records[i]);
      size += record_bytes(records[i]);
    end
    if (page.size() > 0) begin
      stage_page(lane, page, $urandom_range(1));
    end
  endfunction

  function automatic void stage_config(int lane, byte_queue_t data);
    if ($urandom_range(99) < config_extra_percent) begin
      int extra;
      extra = 8 * $urandom_range(1, 2);
      while (data.size() % 8 != 0) begin
        data.push_back(8'($urandom));
      end
      for (int i = 0; i < extra; i++) begin
        data.push_back(8'($urandom));
      end
    end
    reference.stage(lane, data, 1);
  endfunction

  function automatic void stage_scan_begin(int lane, logic [15:0] id, key_t low, key_t high);
    byte_queue_t data;
    for (int i = 0; i < 40; i++) begin
      data.push_back(8'($urandom));
    end
    data[0] = OP_SCAN_BEGIN;
    data[2] = id[7:0];
    data[3] = id[15:8];
    data[4] = {3'd0, low.length};
    data[5] = {3'd0, high.length};
    for (int i = 0; i < int'(low.length); i++) begin
      data[8 + i] = key_byte(low, i);
    end
    for (int i = 0; i < int'(high.length); i++) begin
      data[24 + i] = key_byte(high, i);
    end
    stage_config(lane, data);
  endfunction

  function automatic void stage_scan_end(int lane);
    byte_queue_t data;
    data.push_back(OP_SCAN_END);
    for (int i = 1; i < 8; i++) begin
      data.push_back(8'($urandom));
    end
    stage_config(lane, data);
  endfunction

  function automatic void stage_table_write(int lane, table_write_t write);
    byte_queue_t data;
    data.push_back(OP_TABLE_WRITE);
    data.push_back({7'($urandom), write.way});
    data.push_back(write.bucket);
    data.push_back(8'($urandom));
    for (int i = 0; i < 4; i++) begin
      data.push_back(write.tag[8 * i +: 8]);
    end
    for (int i = 0; i < 4; i++) begin
      data.push_back(write.sequence_number[8 * i +: 8]);
    end
    for (int i = 0; i < 4; i++) begin
      data.push_back(8'($urandom));
    end
    stage_config(lane, data);
  endfunction

  function automatic table_write_t key_write(key_t key, int way, logic [31:0] sequence_number);
    table_write_t write;
    write.way = 1'(way);
    write.bucket = key_bucket(key);
    write.tag = key_tag(key);
    write.sequence_number = sequence_number;
    return write;
  endfunction

  function automatic void stage_table_clear(int lane);
    byte_queue_t data;
    data.push_back(OP_TABLE_CLEAR);
    for (int i = 1; i < 8; i++) begin
      data.push_back(8'($urandom));
    end
    stage_config(lane, data);
  endfunction

  // clusters: superseded versions of a key, then its live version, at least gap_bytes apart
  function automatic void cluster_records(int lane, int clusters, int gap_bytes, int partition,
                                          int minimum_length);
    int ways_used[256];
    int position;
    foreach (ways_used[b]) begin
      ways_used[b] = 0;
    end
    if (partition >= 0 && minimum_length < 5) begin
      minimum_length = 5;
    end
    position = 0;
    for (int c = 0; c < clusters; c++) begin
      key_t key;
      logic [31:0] live_sequence;
      int cluster_bytes;
      int live_value;
      key = make_key(32'((position + 16) * 4 + $urandom_range(3)), $urandom_range(minimum_length, 16), partition);
      live_sequence = 32'($urandom_range(32'h1000, 32'h7fff_ffff));
      cluster_bytes = 0;
      if ($urandom_range(99) < 75 && ways_used[key_bucket(key)] < 2) begin
        lane_writes[lane].push_back(key_write(key, ways_used[key_bucket(key)], live_sequence));
        ways_used[key_bucket(key)]++;
        while (cluster_bytes + 8 + int'(key.length) + 24 < gap_bytes) begin
          record_t old;
          old = make_record(key, $urandom_range(0, 24), live_sequence - 32'($urandom_range(1, 4000)));
          lane_records[lane].push_back(old);
          cluster_bytes += record_bytes(old);
        end
      end
      live_value = $urandom_range(0, 40);
      if (cluster_bytes + 8 + int'(key.length) + live_value < gap_bytes) begin
        live_value = gap_bytes - cluster_bytes - 8 - int'(key.length);
      end
      if ($urandom_range(99) < 3) begin
        live_value += $urandom_range(100, 1500);
      end
      lane_records[lane].push_back(make_record(key, live_value, live_sequence));
      cluster_bytes += 8 + int'(key.length) + live_value;
      position += cluster_bytes;
    end
  endfunction

  // records of one partition at given key positions, for merge and queue tests
  function automatic void partition_records(int lane, int first, int count, int stride, int partition,
                                            int value_minimum, int value_maximum);
    for (int i = first; i < first + count; i++) begin
      key_t key;
      key = make_key(32'((i * LANES + lane + 1) * stride), 8, partition);
      lane_records[lane].push_back(make_record(key, $urandom_range(value_minimum, value_maximum),
                                               32'($urandom)));
    end
  endfunction

  function automatic void stage_lane_scan(int lane, logic [15:0] id, key_t low, key_t high, int page_bytes,
                                          bit with_end);
    foreach (lane_writes[lane][i]) begin
      stage_table_write(lane, lane_writes[lane][i]);
    end
    stage_scan_begin(lane, id, low, high);
    stage_records(lane, lane_records[lane], page_bytes);
    if (with_end) begin
      stage_scan_end(lane);
    end
    lane_writes[lane].delete();
    lane_records[lane].delete();
  endfunction

  function automatic void stage_scan(logic [15:0] id, int page_bytes);
    key_t low;
    low = '0;
    for (int n = 0; n < LANES; n++) begin
      stage_lane_scan(n, id, low, all_keys_high(), page_bytes, 1);
    end
  endfunction

  function automatic void stage_busy_scan(int clusters, int gap_bytes, int partition);
    for (int n = 0; n < LANES; n++) begin
      cluster_records(n, $urandom_range(clusters / 2, clusters), gap_bytes, partition, 4);
    end
    stage_scan(16'($urandom), $urandom_range(512, 4096));
  endfunction

  // waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit lanes_idle();
    for (int n = 0; n < LANES; n++) begin
      if (reference.beat_queue[n].size() > 0 || (holding[n] && !presenting_bait[n])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_drained(string where, int limit);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = (reference.drained() && lanes_idle()) ? quiet + 1 : 0;
      cycles++;
      if (cycles > limit) begin
        reference.fail($sformatf("%s: not drained after %0d cycles, %0d beats still expected (%s on tdest 0)",
                                 where, limit, reference.pending_beats(), reference.next_string(0)));
        for (int d = 0; d < PARTITIONS; d++) begin
          reference.expected[d].delete();
        end
        break;
      end
    end
    reference.settle(where);
  endtask

  task automatic wait_accepted(int lane, int count, int limit);
    int cycles;
    cycles = 0;
    while (accepted[lane] < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        reference.fail($sformatf("lane %0d took %0d beats, %0d awaited after %0d cycles", lane, accepted[lane],
                                 count, limit));
        break;
      end
    end
  endtask

  task automatic wait_stalled(int lane, int cycles, int limit);
    int waited;
    waited = 0;
    while (stall_run[lane] < cycles) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        reference.fail($sformatf("lane %0d never stalled for %0d cycles", lane, cycles));
        break;
      end
    end
  endtask

  task automatic wait_beat(int limit_cycles);
    fork
      @(beat_event);
      wait_cycles(limit_cycles);
    join_any
    disable fork;
  endtask

  // resets
  task automatic stage_recovery();
    for (int n = 0; n < LANES; n++) begin
      cluster_records(n, $urandom_range(recovery_clusters / 2, recovery_clusters), $urandom_range(16, 96),
                      recovery_partition, 4);
    end
    stage_scan(16'($urandom), $urandom_range(256, 2048));
  endtask

  task automatic assert_resets(bit core, bit dma);
    avoid_edges();
    if (core) begin
      core_rst_n = 0;
      bait_mode = 1;
      for (int n = 0; n < LANES; n++) begin
        presenting_bait[n] = 1;
        accepted[n] = 0;
        release_limit[n] = -1;
        page_counter[n] = 0;
      end
      reference.core_reset_begin(dma);
    end
    if (dma) begin
      dma_rst_n = 0;
      if (!core) begin
        reference.dma_reset_begin(accepted);
      end
    end
  endtask

  task automatic release_resets(bit core, bit dma);
    avoid_edges();
    if (core) begin
      core_rst_n = 1;
      bait_mode = 0;
      reference.core_reset_end(dma, out_tvalid, out_tdest);
    end
    if (dma) begin
      dma_rst_n = 1;
      if (!core) begin
        reference.dma_reset_end(accepted);
      end
    end
  endtask

  // the host and every lane try a transfer in the first cycle after the release
  task automatic pulse_resets(bit core, bit dma, realtime length_ns);
    realtime start;
    assert_resets(core, dma);
    start = $realtime;
    if (core) begin
      stage_recovery();
    end
    #(length_ns - 3.0 * DMA_PERIOD_NS);
    out_ready_force = 1;
    #(start + length_ns - $realtime);
    release_resets(core, dma);
    repeat (3) @(posedge dma_clk);
    out_ready_force = 0;
  endtask

  // figures
  // a merge at two core cycles an entry never leaves three dma_clk periods between entries
  function automatic realtime largest_gap(int first, int count);
    realtime gap;
    gap = 0;
    for (int i = first + 1; i < first + count; i++) begin
      if (entry_times[i] - entry_times[i - 1] > gap) begin
        gap = entry_times[i] - entry_times[i - 1];
      end
    end
    return gap;
  endfunction

  function automatic real slope_cycles(int first, int count);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    sum_x = 0;
    sum_y = 0;
    sum_xx = 0;
    sum_xy = 0;
    for (int i = 0; i < count; i++) begin
      real y;
      y = entry_times[first + i] - entry_times[first];
      sum_x += i;
      sum_y += y;
      sum_xx += real'(i) * i;
      sum_xy += real'(i) * y;
    end
    slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
    return slope / core_period_ns;
  endfunction

  // workload
  task automatic test_workload();
    int window_start;
    int window_end;
    longint start_cycle;
    longint end_cycle;
    longint drain_start;
    real least;
    out_ready_percent = 100;
    config_extra_percent = 0;

    for (int n = 0; n < LANES; n++) begin
      cluster_records(n, 40, 64, -1, 4);
    end
    stage_scan(16'h0101, 4096);
    for (int n = 0; n < LANES; n++) begin
      cluster_records(n, 320, 68, -1, 4);
    end
    stage_scan(16'h0202, 4096);
    for (int n = 0; n < LANES; n++) begin
      for (int c = 0; c < 30; c++) begin
        lane_records[n].push_back(make_record(make_key(32'((c + 1) * 4096 + n), 12, -1), 60, 32'($urandom)));
      end
    end
    stage_scan(16'h0303, 4096);

    for (int n = 0; n < LANES; n++) begin
      wait_accepted(n, reference.begin_beat[n][1] + 64, 200000);
    end
    window_on = 1;
    start_cycle = core_cycle;
    forever begin
      bit done;
      @(posedge core_clk);
      done = 0;
      for (int n = 0; n < LANES; n++) begin
        done |= accepted[n] >= reference.end_beat[n][1] - 64;
      end
      if (done) break;
    end
    window_on = 0;
    end_cycle = core_cycle;
    least = 1.0e9;
    for (int n = 0; n < LANES; n++) begin
      real rate;
      rate = real'(window_taken[n]) / real'(window_valid[n]);
      $display("R3 workload lane %0d: %0d beats in %0d cycles with tvalid high", n, window_taken[n],
               window_valid[n]);
      if (rate < least) least = rate;
    end
    $display("R3 workload window %0d cycles inside scan 2", end_cycle - start_cycle);
    $display("FIGURE lane_beats_per_cycle %0.3f", least);
    if (least < 1.0) begin
      reference.fail("R3 a lane took less than one beat a cycle at one match in eight cycles");
    end

    for (int n = 0; n < LANES; n++) begin
      wait_accepted(n, reference.end_beat[n][1] + 1, 200000);
    end
    drain_start = core_cycle;
    for (int n = 0; n < LANES; n++) begin
      wait_accepted(n, reference.begin_beat[n][2] + 16, 200000);
    end
    $display("R3 scan boundary: %0d cycles from the last SCAN_END taken until every lane has taken 16 beats past its next SCAN_BEGIN",
             core_cycle - drain_start);
    $display("FIGURE drain_cycles %0d", core_cycle - drain_start);
    wait_drained("workload", 100000);
  endtask

  // merge rate with one partition and full queues
  task automatic test_merge_rate();
    int partition;
    int first;
    real four_lanes;
    real one_lane;
    realtime four_lanes_gap;
    realtime one_lane_gap;
    partition = $urandom_range(PARTITIONS - 1);
    config_extra_percent = 0;

    // four lanes, all queues full behind a stopped host
    out_ready_percent = 0;
    for (int n = 0; n < LANES; n++) begin
      partition_records(n, 0, 80, 256, partition, 0, 4);
      partition_records(n, 80, 160, 256, partition, 64, 72);
    end
    stage_scan(16'h0a0a, 8192);
    for (int n = 0; n < LANES; n++) begin
      wait_stalled(n, 64, 20000);
    end
    time_dest = partition;
    entry_times.delete();
    empty_seen = 0;
    time_on = 1;
    out_ready_percent = 100;
    wait (empty_seen);
    first = entry_times.size() + 2;
    while (entry_times.size() < first + 120) begin
      @(posedge dma_clk);
    end
    four_lanes = slope_cycles(first, 120);
    four_lanes_gap = largest_gap(first, 120);
    time_on = 0;
    $display("R2 merge of partition %0d from four full lanes: %0.3f cycles per entry over 120 entries, largest gap %0.3f ns",
             partition, four_lanes, four_lanes_gap);
    wait_drained("merge four lanes", 100000);

    // one lane supplies every head while it writes matches
    for (int n = 0; n < LANES; n++) begin
      if (n == 2) begin
        partition_records(n, 0, 68, 256, partition, 0, 4);
        partition_records(n, 68, 40, 256, partition, 64, 72);
      end
    end
    stage_scan(16'h0b0b, 8192);
    release_limit[3] = reference.begin_beat[3][1] + 1;
    wait_stalled(2, 64, 20000);
    entry_times.delete();
    time_on = 1;
    release_limit[3] = -1;
    while (entry_times.size() < 72) begin
      @(posedge dma_clk);
    end
    one_lane = slope_cycles(10, 60);
    one_lane_gap = largest_gap(10, 60);
    time_on = 0;
    $display("R2 merge of partition %0d from lane 2 alone while it writes matches: %0.3f cycles per entry over 60 entries, largest gap %0.3f ns",
             partition, one_lane, one_lane_gap);
    wait_drained("merge one lane", 100000);
    $display("FIGURE merge_cycles_per_entry %0.2f", four_lanes > one_lane ? four_lanes : one_lane);
    if (four_lanes > 2.01 || one_lane > 2.01 || four_lanes_gap > 2.6 || one_lane_gap > 2.6) begin
      reference.fail("R2 a merge took more than two cycles per entry while its lanes supplied heads");
    end
  endtask

  // lane 0 alone sends entries, the other lanes have finished the scan
  task automatic idle_fifo_scan(int entries, int limit);
    int entries_before;
    entries_before = reference.entries_checked;
    for (int n = 1; n < LANES; n++) begin
      stage_lane_scan(n, 16'h1111, '0, all_keys_high(), 4096, 1);
    end
    partition_records(0, 0, entries, 64, -1, 0, 30);
    stage_lane_scan(0, 16'h1111, '0, all_keys_high(), 1024, 1);
    release_limit[0] = reference.end_beat[0][reference.end_beat[0].size() - 1];
    for (int cycles = 0; reference.entries_checked < entries_before + entries; cycles++) begin
      @(posedge core_clk);
      if (cycles > limit) begin
        reference.fail($sformatf("%0d entries of lane 0 did not reach the host", entries));
        break;
      end
    end
  endtask

  task automatic test_reset_core();
    config_extra_percent = 10;
    for (int iteration = 0; iteration < 8; iteration++) begin
      int variant;
      int aborted_before;
      int bait_before;
      variant = iteration % 4;
      aborted_before = reference.aborted_beats;
      bait_before = bait_accepted[0] + bait_accepted[1] + bait_accepted[2] + bait_accepted[3];
      for (int n = 0; n < LANES; n++) begin
        gap_percent[n] = $urandom_range(0, 20);
      end
      out_ready_percent = $urandom_range(40, 100);
      recovery_clusters = 40;
      recovery_partition = -1;
      case (variant)
        0: begin
          stage_busy_scan(120, $urandom_range(24, 80), -1);
          wait_cycles($urandom_range(300, 1500));
        end
        1: begin
          stage_busy_scan(120, 24, -1);
          wait_cycles($urandom_range(100, 400));
          out_ready_percent = 0;
          wait_cycles($urandom_range(200, 600));
          out_ready_percent = $urandom_range(40, 100);
        end
        2: begin
          // the FIFO idles at a pointer well away from zero
          out_ready_percent = 100;
          idle_fifo_scan(40, 20000);
          wait_cycles(300);
        end
        default: begin
          // every lane but one holds its next SCAN_BEGIN in the token register at the reset
          int withheld;
          withheld = (iteration == 3) ? LANES - 1 : 0;
          config_extra_percent = 0;
          for (int n = 0; n < LANES; n++) begin
            cluster_records(n, 20, 32, -1, 4);
          end
          stage_scan(16'h5a5a, 1024);
          release_limit[withheld] = reference.staged_beats[withheld] - 1;
          stage_busy_scan(20, 32, -1);
          for (int n = 0; n < LANES; n++) begin
            if (n != withheld) begin
              wait_accepted(n, reference.begin_beat[n][reference.begin_beat[n].size() - 1] + 1, 20000);
            end
          end
          wait_cycles(20);
          config_extra_percent = 10;
        end
      endcase
      pulse_resets(1, 0, RESET_MIN_NS + $urandom_range(0, 40));
      wait_drained($sformatf("R9 core reset %0d", iteration), 60000);
      $display("R9 R6 R15 core reset %0d (variant %0d): %0d aborted end beats, %0d beats taken during reset",
               iteration, variant, reference.aborted_beats - aborted_before, bait_accepted[0] + bait_accepted[1] +
               bait_accepted[2] + bait_accepted[3] - bait_before);

      // aborted end beats leave the FIFO 64 entries deep behind a stopped host
      if (reference.aborted_beats > aborted_before) begin
        out_ready_percent = 0;
        stage_busy_scan(80, 24, -1);
        wait_cycles(1500);
        out_ready_percent = 100;
        wait_drained($sformatf("full FIFO after core reset %0d", iteration), 60000);
      end
    end
  endtask

  task automatic test_reset_dma();
    int lost_before;
    config_extra_percent = 10;
    for (int iteration = 0; iteration < 5; iteration++) begin
      lost_before = reference.lost_entries;
      for (int n = 0; n < LANES; n++) begin
        gap_percent[n] = $urandom_range(0, 20);
      end
      out_ready_percent = $urandom_range(30, 100);
      stage_busy_scan(120, $urandom_range(24, 80), -1);
      wait_cycles($urandom_range(300, 1500));
      if (iteration == 1) begin
        out_ready_percent = 0;
        wait_cycles(400);
      end
      pulse_resets(0, 1, RESET_MIN_NS + $urandom_range(0, 40));
      out_ready_percent = $urandom_range(30, 100);
      wait_drained($sformatf("dma reset %0d", iteration), 60000);
      $display("R6 dma reset %0d: %0d entries lost from the FIFO", iteration, reference.lost_entries - lost_before);
    end
    for (int n = 0; n < LANES; n++) begin
      gap_percent[n] = 0;
    end

    // forty entries waiting in the FIFO in mid-scan
    begin
      int total;
      out_ready_percent = 100;
      for (int n = 1; n < LANES; n++) begin
        stage_lane_scan(n, 16'h2222, '0, all_keys_high(), 4096, 1);
      end
      partition_records(0, 0, 41, 64, -1, 0, 30);
      stage_lane_scan(0, 16'h2222, '0, all_keys_high(), 1024, 0);
      release_limit[0] = reference.staged_beats[0];
      partition_records(0, 41, 30, 64, -1, 0, 30);
      stage_records(0, lane_records[0], 1024);
      lane_records[0].delete();
      stage_scan_end(0);
      out_ready_budget = 1;
      lost_before = reference.lost_entries;
      wait_cycles(800);
      pulse_resets(0, 1, RESET_MIN_NS);
      out_ready_budget = -1;
      out_ready_percent = 100;
      release_limit[0] = -1;
      wait_drained("dma reset with 40 entries in the FIFO", 60000);
      total = reference.lost_entries - lost_before;
      if (total != 40) begin
        reference.fail($sformatf("dma reset with 40 entries waiting: %0d entries were lost", total));
      end
      $display("case a: dma reset in mid-scan lost %0d of 40 waiting entries, end beats carried status 2", total);
    end

    // end beats in the FIFO once drain_done has pulsed
    begin
      int total;
      out_ready_percent = 0;
      for (int n = 0; n < LANES; n++) begin
        partition_records(n, 0, 5, 64, -1, 0, 30);
        stage_lane_scan(n, 16'h3333, '0, all_keys_high(), 1024, 1);
      end
      for (int n = 0; n < LANES; n++) begin
        record_t none[$];
        for (int i = 0; i < 12; i++) begin
          none.push_back(make_record(make_key(32'(i + 1), 8, -1), 40, 32'($urandom)));
        end
        stage_scan_begin(n, 16'h4444, all_keys_high(), all_keys_high());
        stage_records(n, none, 16384);
      end
      for (int n = 0; n < LANES; n++) begin
        wait_accepted(n, reference.staged_beats[n], 20000);
      end
      wait_cycles(100);
      lost_before = reference.lost_entries;
      pulse_resets(0, 1, RESET_MIN_NS);
      out_ready_percent = 100;
      for (int n = 0; n < LANES; n++) begin
        stage_scan_end(n);
      end
      wait_drained("dma reset after drain_done", 60000);
      total = reference.lost_entries - lost_before;
      if (total != 20) begin
        reference.fail($sformatf("dma reset after drain_done: %0d of 20 entries lost", total));
      end
      $display("case a: dma reset after drain_done lost %0d of 20 entries, end beats resent with status 2", total);
    end

    // R16 the host has taken every entry and the end beats below partition p, and end beat p waits on the port
    for (int p = 0; p < PARTITIONS; p++) begin
      int entries;
      int end_beats_before;
      for (int n = 0; n < LANES; n++) begin
        partition_records(n, 0, 5, 64, -1, 0, 30);
        stage_lane_scan(n, 16'(16'h3400 + p), '0, all_keys_high(), 1024, 1);
      end
      entries = 0;
      for (int d = 0; d < PARTITIONS; d++) begin
        foreach (reference.expected[d][i]) begin
          entries += reference.expected[d][i].last ? 0 : 1;
        end
      end
      out_ready_budget = entries + p;
      for (int n = 0; n < LANES; n++) begin
        record_t none[$];
        for (int i = 0; i < 12; i++) begin
          none.push_back(make_record(make_key(32'(i + 1), 8, -1), 40, 32'($urandom)));
        end
        stage_scan_begin(n, 16'(16'h3500 + p), all_keys_high(), all_keys_high());
        stage_records(n, none, 16384);
      end
      for (int n = 0; n < LANES; n++) begin
        wait_accepted(n, reference.staged_beats[n], 20000);
      end
      wait_cycles(100);
      if (out_ready_budget != 0 || !out_tvalid || !out_tlast || int'(out_tdest) != p) begin
        reference.fail($sformatf("R16 end beat of partition %0d is not waiting on the port before the dma reset", p));
      end
      end_beats_before = reference.end_beats_checked;
      pulse_resets(0, 1, RESET_MIN_NS);
      out_ready_budget = -1;
      out_ready_percent = 100;
      for (int n = 0; n < LANES; n++) begin
        stage_scan_end(n);
      end
      wait_drained($sformatf("dma reset with the end beat of partition %0d on the port", p), 60000);
      if (reference.end_beats_checked - end_beats_before != 2 * PARTITIONS - p) begin
        reference.fail($sformatf("R16 %0d end beats after the dma reset, %0d expected",
                                 reference.end_beats_checked - end_beats_before, 2 * PARTITIONS - p));
      end
    end
    $display("R16 an end beat waiting on the port at a dma reset was sent again, for every partition");
  endtask

  task automatic test_reset_min();
    config_extra_percent = 5;
    for (int step = 0; step < 24; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit dma;
        realtime offset;
        core = (kind != 1);
        dma = (kind != 0);
        offset = step * 0.3 + $urandom_range(0, 30) / 1000.0;
        for (int n = 0; n < LANES; n++) begin
          gap_percent[n] = $urandom_range(0, 30);
        end
        out_ready_percent = $urandom_range(50, 100);
        recovery_clusters = $urandom_range(8, 30);
        recovery_partition = -1;
        stage_busy_scan($urandom_range(20, 80), $urandom_range(16, 64), -1);
        wait_cycles($urandom_range(40, 400));
        wait_beat(4000);
        #(offset);
        pulse_resets(core, dma, RESET_MIN_NS);
        wait_drained($sformatf("R6 reset at minimum length, kind %0d step %0d", kind, step), 60000);
      end
    end
    $display("R6 resets of 20 ns alone and together: 72 resets stepped by 0.3 ns after a FIFO read");
  endtask

  // reset pulse of minimum length
  task automatic reset_at_minimum(bit core, bit dma);
    assert_resets(core, dma);
    #(RESET_MIN_NS);
    release_resets(core, dma);
  endtask

  // every lane sends entries on every partition, per_lane / PARTITIONS of them each
  function automatic void stage_spread_scan(logic [15:0] id, int per_lane);
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < per_lane; i++) begin
        lane_records[n].push_back(make_record(make_key(32'((i * LANES + n + 1) * 64), 8, i % PARTITIONS),
                                              $urandom_range(0, 8), 32'($urandom)));
      end
    end
    stage_scan(id, 512);
  endfunction

  task automatic wait_ready_budget(string where, int limit);
    int cycles;
    for (cycles = 0; cycles < limit && out_ready_budget != 0; cycles++) begin
      @(posedge core_clk);
    end
    if (out_ready_budget != 0) begin
      reference.fail($sformatf("%s: the host took %0d beats too few", where, out_ready_budget));
    end
  endtask

  // each partition gets one end beat: the beat presented at the core reset if it is a resent one, else aborted
  function automatic void check_reset_beats(string where, bit resend_allowed, logic [15:0] id, int count);
    int end_beats[PARTITIONS];
    int last_aborted;
    logic [191:0] aborted;
    logic [191:0] resent;
    aborted = 192'(STATUS_CORE_RESET) << 16;
    resent = {128'd0, 32'(count), 8'd0, STATUS_DMA_RESET, id};
    last_aborted = -1;
    foreach (end_beats[d]) begin
      end_beats[d] = 0;
    end
    foreach (out_log[i]) begin
      int dest;
      dest = int'(out_log[i].dest);
      if (dest >= PARTITIONS) begin
        reference.fail($sformatf("%s: out_tdest %0d", where, dest));
      end else if (out_log[i].last && out_log[i].data == aborted) begin
        if (dest <= last_aborted) begin
          reference.fail($sformatf("%s: aborted end beat on tdest %0d after one on tdest %0d", where, dest,
                                   last_aborted));
        end
        last_aborted = dest;
        end_beats[dest]++;
      end else if (resend_allowed && i == 0 && out_log[i].last && out_log[i].data == resent) begin
        end_beats[dest]++;
      end else begin
        reference.fail($sformatf("%s: beat %0d on tdest %0d is %s", where, i, dest,
                                 entry_string(out_log[i].data, out_log[i].last)));
      end
    end
    for (int d = 0; d < PARTITIONS; d++) begin
      if (end_beats[d] != 1) begin
        reference.fail($sformatf("%s: tdest %0d got %0d end beats after the resets, one expected", where, d,
                                 end_beats[d]));
      end
    end
  endfunction

  function automatic string end_beat_list();
    string text;
    text = "";
    foreach (out_log[i]) begin
      text = {text, $sformatf(" %0d/%0d", out_log[i].dest, out_log[i].last ? out_log[i].data[23:16] : 8'hff)};
    end
    return text;
  endfunction

  // a dma reset while the end beats wait behind a stopped host, then a core reset
  task automatic dma_then_core(realtime gap_ns);
    string where;
    logic [15:0] id;
    int cycles;
    where = $sformatf("dma reset, core reset %0.0f ns later", gap_ns);
    id = 16'(16'h6a00 + int'(gap_ns));
    out_ready_budget = 8 * LANES;
    stage_spread_scan(id, 8);
    wait_ready_budget(where, 20000);
    for (cycles = 0; cycles < 2000 && !(out_tvalid && out_tlast); cycles++) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    if (!out_tvalid || !out_tlast || out_tdest != 0) begin
      reference.fail($sformatf("%s: the end beat of partition 0 is not waiting on the port", where));
    end

    out_log.delete();
    log_on = 1;
    reset_at_minimum(0, 1);
    #(gap_ns);
    reset_at_minimum(1, 0);
    wait_cycles(300);
    out_ready_budget = -1;
    out_ready_percent = 100;
    wait_cycles(2000);
    log_on = 0;
    reference.settle(where);
    check_reset_beats(where, 1, id, 8);
    $display("%s: tdest/status of each beat%s", where, end_beat_list());
  endtask

  // a core reset in mid-scan behind a stopped host, then a dma reset
  task automatic core_then_dma(realtime gap_ns);
    string where;
    int taken[PARTITIONS];
    where = $sformatf("core reset, dma reset %0.0f ns later", gap_ns);
    out_ready_budget = 24;
    out_log.delete();
    log_on = 1;
    stage_spread_scan(16'(16'h6b00 + int'(gap_ns)), 40);
    wait_ready_budget(where, 20000);
    wait_cycles(50);
    foreach (taken[d]) begin
      taken[d] = 0;
    end
    foreach (out_log[i]) begin
      if (!out_log[i].last && int'(out_log[i].dest) < PARTITIONS) begin
        taken[out_log[i].dest]++;
      end
    end
    foreach (taken[d]) begin
      if (taken[d] == 0) begin
        reference.fail($sformatf("%s: no entry of partition %0d was taken before the resets", where, d));
      end
    end

    out_log.delete();
    reset_at_minimum(1, 0);
    #(gap_ns);
    reset_at_minimum(0, 1);
    wait_cycles(300);
    out_ready_budget = -1;
    out_ready_percent = 100;
    wait_cycles(2000);
    log_on = 0;
    reference.settle(where);
    check_reset_beats(where, 0, '0, 0);
    $display("%s: tdest/status of each beat%s", where, end_beat_list());
  endtask

  task automatic test_reset_sequence();
    realtime gaps[3] = '{10.0, 25.0, 45.0};
    config_extra_percent = 0;
    out_ready_percent = 100;
    foreach (gaps[g]) begin
      dma_then_core(gaps[g]);
      core_then_dma(gaps[g]);
    end
  endtask

  // a dma reset of minimum length, with out_tready 1 from before edge ready_edge on; edges count the dma_clk
  // rising edges after dma_rst_n falls, and the beats taken at edges 1 to 4 are returned
  task automatic dma_reset_ready_from(int ready_edge, output bit edge_taken[4], output out_beat_t edge_beat[4]);
    realtime start;
    if (ready_edge <= 1) begin
      out_ready_force = 1;
      @(posedge dma_clk);
      #0.1;
    end
    assert_resets(0, 1);
    start = $realtime;
    for (int e = 1; e <= 4; e++) begin
      @(posedge dma_clk);
      edge_taken[e - 1] = out_tvalid && out_tready;
      edge_beat[e - 1] = {out_tdata, out_tdest, out_tlast};
      if (e == ready_edge - 2) begin
        #0.1;
        out_ready_force = 1;
      end
    end
    #(start + RESET_MIN_NS - $realtime);
    release_resets(0, 1);
  endtask

  function automatic string edge_list(bit edge_taken[4], out_beat_t edge_beat[4]);
    string text;
    text = "";
    for (int e = 0; e < 4; e++) begin
      if (edge_taken[e]) begin
        text = {text, $sformatf(" edge %0d: %0d/%0d", e + 1, edge_beat[e].dest,
                                edge_beat[e].last ? edge_beat[e].data[23:16] : 8'hff)};
      end
    end
    return text;
  endfunction

  // aborted end-of-scan beats in the log, by partition
  function automatic void count_aborted(output int aborted[PARTITIONS]);
    foreach (aborted[d]) begin
      aborted[d] = 0;
    end
    foreach (out_log[i]) begin
      if (int'(out_log[i].dest) < PARTITIONS && reference.is_abort_beat(out_log[i].data, out_log[i].last)) begin
        aborted[out_log[i].dest]++;
      end
    end
  endfunction

  // hold out_tready low, reset the core, and take everything 300 cycles later
  task automatic core_reset_behind_stopped_host();
    wait_cycles(300);
    out_ready_force = 0;
    out_ready_budget = 0;
    wait_cycles(100);
    reset_at_minimum(1, 0);
    wait_cycles(300);
    out_ready_budget = -1;
    out_ready_percent = 100;
    wait_cycles(2000);
  endtask

  // a beat taken at the edge at which a dma reset takes hold (edge 3) is a transfer, and the open
  // partitions follow it: an aborted end beat taken there is not sent again, an end beat taken there closes
  // its partition, and an entry taken there opens it
  task automatic test_reset_edge();
    bit edge_taken[4];
    out_beat_t edge_beat[4];
    int aborted[PARTITIONS];
    int taken[PARTITIONS];
    string where;
    config_extra_percent = 0;
    out_ready_percent = 100;
    out_ready_force = 0;

    // case a: the aborted end beat of partition 0 taken at edge 3
    where = "reset_edge case a";
    out_ready_budget = 24;
    out_log.delete();
    log_on = 1;
    stage_spread_scan(16'h6c00, 40);
    wait_ready_budget(where, 20000);
    wait_cycles(50);
    foreach (taken[d]) begin
      taken[d] = 0;
    end
    foreach (out_log[i]) begin
      if (!out_log[i].last && int'(out_log[i].dest) < PARTITIONS) begin
        taken[out_log[i].dest]++;
      end
    end
    foreach (taken[d]) begin
      if (taken[d] == 0) begin
        reference.fail($sformatf("%s: no entry of partition %0d was taken before the resets", where, d));
      end
    end
    out_log.delete();
    reset_at_minimum(1, 0);
    wait_cycles(300);
    dma_reset_ready_from(1, edge_taken, edge_beat);
    if (!edge_taken[0] || edge_beat[0].last || !edge_taken[2] || !edge_beat[2].last || edge_beat[2].dest != 0 ||
        !reference.is_abort_beat(edge_beat[2].data, edge_beat[2].last)) begin
      reference.fail($sformatf("%s: not an entry at edge 1 and the aborted end beat of partition 0 at edge 3:%s",
                               where, edge_list(edge_taken, edge_beat)));
    end
    out_ready_budget = -1;
    out_ready_force = 0;
    wait_cycles(2000);
    log_on = 0;
    reference.settle(where);
    count_aborted(aborted);
    foreach (aborted[d]) begin
      if (aborted[d] != 1) begin
        reference.fail($sformatf("%s: partition %0d got %0d aborted end beats, one expected", where, d, aborted[d]));
      end
    end
    $display("%s: edges%s; tdest/status of each beat%s", where, edge_list(edge_taken, edge_beat), end_beat_list());

    // case b: end beats of partitions 0, 1 and 2 taken at edges 1, 2 and 3, then a core reset
    where = "reset_edge case b";
    out_ready_budget = 8 * LANES;
    stage_spread_scan(16'h6d00, 8);
    wait_ready_budget(where, 20000);
    for (int cycles = 0; cycles < 2000 && !(out_tvalid && out_tlast); cycles++) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    if (!out_tvalid || !out_tlast || out_tdest != 0) begin
      reference.fail($sformatf("%s: the end beat of partition 0 is not waiting on the port", where));
    end
    out_log.delete();
    log_on = 1;
    dma_reset_ready_from(1, edge_taken, edge_beat);
    for (int e = 0; e < 3; e++) begin
      if (!edge_taken[e] || !edge_beat[e].last || int'(edge_beat[e].dest) != e) begin
        reference.fail($sformatf("%s: not the end beats of partitions 0, 1 and 2 at edges 1, 2 and 3:%s", where,
                                 edge_list(edge_taken, edge_beat)));
        break;
      end
    end
    core_reset_behind_stopped_host();
    log_on = 0;
    reference.settle(where);
    count_aborted(aborted);
    foreach (aborted[d]) begin
      if (aborted[d] != 0) begin
        reference.fail($sformatf("%s: partition %0d got %0d aborted end beats, none expected", where, d, aborted[d]));
      end
    end
    if (out_log.size() != 4 || !out_log[3].last || out_log[3].dest != 3 ||
        out_log[3].data[23:16] != STATUS_DMA_RESET) begin
      reference.fail($sformatf("%s: not the three end beats and partition 3's end beat with status 2:%s", where,
                               end_beat_list()));
    end
    $display("%s: edges%s; tdest/status of each beat%s", where, edge_list(edge_taken, edge_beat), end_beat_list());

    // case c: the scan stays open with one entry of partition 1 (lane 3) and one of partition 3 (lane 0); the
    // host takes the first of them, whichever the merges send first, and the other at edge 3
    where = "reset_edge case c";
    begin
      key_t low;
      record_t lane0[$];
      record_t lane3[$];
      int first;
      int second;
      low = '0;
      lane0.push_back(make_record(make_key(32'h2000_0000, 8, 3), 16, 32'($urandom)));
      lane3.push_back(make_record(make_key(32'h6000_0000, 8, 1), 16, 32'($urandom)));
      out_ready_budget = 1;
      out_log.delete();
      log_on = 1;
      lane_records[0] = lane0;
      stage_lane_scan(0, 16'h6e00, low, all_keys_high(), 512, 1);
      stage_lane_scan(1, 16'h6e00, low, all_keys_high(), 512, 1);
      stage_lane_scan(2, 16'h6e00, low, all_keys_high(), 512, 1);
      lane_records[3] = lane3;
      stage_lane_scan(3, 16'h6e00, low, all_keys_high(), 512, 0);
      release_limit[3] = reference.staged_beats[3];
      stage_scan_end(3);
      wait_ready_budget(where, 20000);
      first = out_log.size() > 0 ? int'(out_log[0].dest) : -1;
      second = 4 - first;
      if (out_log.size() != 1 || out_log[0].last || (first != 1 && first != 3)) begin
        reference.fail($sformatf("%s: the host did not take one entry of partition 1 or 3:%s", where,
                                 end_beat_list()));
      end
      for (int cycles = 0; cycles < 5000 && !(out_tvalid && !out_tlast && int'(out_tdest) == second); cycles++) begin
        @(posedge core_clk);
      end
      wait_cycles(100);
      if (!out_tvalid || out_tlast || int'(out_tdest) != second) begin
        reference.fail($sformatf("%s: the entry of partition %0d is not waiting on the port", where, second));
      end
      out_log.delete();
      dma_reset_ready_from(3, edge_taken, edge_beat);
      if (edge_taken[0] || edge_taken[1] || !edge_taken[2] || edge_beat[2].last ||
          int'(edge_beat[2].dest) != second) begin
        reference.fail($sformatf("%s: not partition %0d's entry alone at edge 3:%s", where, second,
                                 edge_list(edge_taken, edge_beat)));
      end
      core_reset_behind_stopped_host();
      log_on = 0;
      reference.settle(where);
      count_aborted(aborted);
      foreach (aborted[d]) begin
        if (aborted[d] != ((d == 1 || d == 3) ? 1 : 0)) begin
          reference.fail($sformatf("%s: partition %0d got %0d aborted end beats, %0d expected", where, d,
                                   aborted[d], (d == 1 || d == 3) ? 1 : 0));
        end
      end
      $display("%s: first entry on tdest %0d; edges%s; tdest/status of each beat%s", where, first,
               edge_list(edge_taken, edge_beat), end_beat_list());
    end
  endtask

  // review findings
  task automatic test_review();
    int partition;
    int other;
    config_extra_percent = 10;
    out_ready_percent = 100;

    // R1 back-to-back scans with unequal lanes and a table clear before lane 3's SCAN_BEGIN
    for (int n = 0; n < LANES; n++) begin
      if (n == 0) begin
        partition_records(n, 1000, 4, 64, -1, 0, 8);
      end else if (n == 3) begin
        cluster_records(n, 300, 40, -1, 4);
      end else begin
        partition_records(n, 1000, 40, 64, -1, 0, 60);
      end
      stage_lane_scan(n, 16'h1a01, '0, all_keys_high(), 2048, 1);
    end
    for (int n = 0; n < LANES; n++) begin
      if (n == 3) begin
        stage_table_clear(n);
      end
      partition_records(n, 10, 30, 64, -1, 0, 8);
      stage_lane_scan(n, 16'h1a02, '0, all_keys_high(), 2048, 1);
    end
    wait_drained("R1 back-to-back scans", 100000);
    $display("R1 back-to-back scans of unequal lanes with a table clear: checked");

    // R1 a match held behind a full partition when SCAN_END retires
    partition = $urandom_range(PARTITIONS - 1);
    other = (partition + 1) % PARTITIONS;
    for (int i = 0; i < 67; i++) begin
      lane_records[0].push_back(make_record(make_key(32'(1000 + i), 8, other), 0, 32'($urandom)));
    end
    for (int i = 0; i < 2; i++) begin
      lane_records[0].push_back(make_record(make_key(32'(1100 + i), 8, partition), 0, 32'($urandom)));
    end
    for (int i = 0; i < 20; i++) begin
      lane_records[1].push_back(make_record(make_key(32'(1200 + i), 8, partition), 0, 32'($urandom)));
    end
    for (int n = 0; n < LANES; n++) begin
      stage_lane_scan(n, 16'h1a03, '0, all_keys_high(), 4096, 1);
    end
    release_limit[3] = reference.begin_beat[3][reference.begin_beat[3].size() - 1] + 1;
    wait_accepted(0, reference.staged_beats[0], 20000);
    wait_cycles(400);
    release_limit[3] = -1;
    wait_drained("R1 held match at SCAN_END", 100000);
    $display("R1 match held behind a full partition at SCAN_END: checked");

    // R2 case b: refill reads against match writes on a lane with four full regions, in every lane
    for (int busy = 0; busy < LANES; busy++) begin
      int held;
      held = (busy == LANES - 1) ? 0 : LANES - 1;
      for (int i = 0; i < 4 * 68; i++) begin
        lane_records[busy].push_back(make_record(make_key(32'(256 * (i + 1)), 8, i % PARTITIONS), 0, 32'($urandom)));
      end
      for (int i = 0; i < 120; i++) begin
        lane_records[busy].push_back(make_record(make_key(32'(256 * (4 * 68 + 1 + i)), 8, -1), 60, 32'($urandom)));
      end
      for (int n = 0; n < LANES; n++) begin
        stage_lane_scan(n, 16'h0b0b, '0, all_keys_high(), 16384, 1);
      end
      release_limit[held] = reference.begin_beat[held][reference.begin_beat[held].size() - 1] + 1;
      wait_stalled(busy, 64, 20000);
      release_limit[held] = -1;
      wait_cycles(48);
      must_accept[busy] = 1;
      wait_cycles(200);
      must_accept[busy] = 0;
      $display("R2 case b: lane %0d took %0d of %0d beats while four merges refilled from it and the FIFO filled",
               busy, must_accept_valid[busy] - must_accept_missed[busy], must_accept_valid[busy]);
      if (must_accept_missed[busy] != 0) begin
        reference.fail($sformatf("R2 case b: lane %0d refused beats at one match in eight cycles while refilling its heads",
                                 busy));
      end
      wait_drained($sformatf("R2 refill against match writes in lane %0d", busy), 100000);
    end

    // a lane's progress key holds back a larger head of another lane, in every lane
    for (int slow = 0; slow < LANES; slow++) begin
      int fast;
      key_t lower_key;
      key_t upper_key;
      fast = (slow + 1) % LANES;
      lower_key = make_key(32'($urandom), 8, -1);
      lower_key.length = 5'd16;
      upper_key = lower_key;
      upper_key.text[7:0] = 8'h01;
      lane_records[slow].push_back(make_record(lower_key, $urandom_range(0, 8), 32'($urandom)));
      lane_records[fast].push_back(make_record(upper_key, $urandom_range(0, 8), 32'($urandom)));
      for (int n = 0; n < LANES; n++) begin
        stage_lane_scan(n, 16'(16'h1b00 + slow), '0, all_keys_high(), 512, 1);
      end
      release_limit[slow] = reference.begin_beat[slow][reference.begin_beat[slow].size() - 1] + 1;
      wait_accepted(fast, reference.staged_beats[fast], 20000);
      wait_cycles(64);
      release_limit[slow] = -1;
      wait_drained($sformatf("progress key of lane %0d", slow), 20000);
    end
    $display("progress keys: a key one byte below another lane's head left first, in every lane");

    // the progress key after SCAN_BEGIN is at least the low bound, so a head below it leaves at once
    for (int slow = 0; slow < LANES; slow++) begin
      int fast;
      int entries_before;
      int cycles;
      key_t below_bound;
      fast = (slow + 1) % LANES;
      below_bound = all_keys_high();
      below_bound.text[7:0] = 8'hfe;
      lane_records[fast].push_back(make_record(below_bound, $urandom_range(0, 8), 32'($urandom)));
      for (int n = 0; n < LANES; n++) begin
        if (n == slow) begin
          stage_lane_scan(n, 16'(16'h1c00 + slow), all_keys_high(), all_keys_high(), 512, 1);
        end else begin
          stage_lane_scan(n, 16'(16'h1c00 + slow), '0, all_keys_high(), 512, 1);
        end
      end
      release_limit[slow] = reference.begin_beat[slow][reference.begin_beat[slow].size() - 1] + 1;
      entries_before = reference.entries_checked;
      wait_accepted(slow, release_limit[slow], 20000);
      for (cycles = 0; cycles < 2000 && reference.entries_checked == entries_before; cycles++) begin
        @(posedge core_clk);
      end
      if (reference.entries_checked == entries_before) begin
        reference.fail($sformatf("lane %0d holds a head of lane %0d below its low bound: no entry after %0d cycles",
                                 slow, fast, cycles));
      end
      release_limit[slow] = -1;
      wait_drained($sformatf("low bound of lane %0d", slow), 20000);
    end
    $display("progress keys: a head below a waiting lane's low bound left without it, in every lane");

    // R14 a queue region that wraps several times
    out_ready_percent = 60;
    partition = $urandom_range(PARTITIONS - 1);
    partition_records(2, 0, 300, 64, partition, 0, 40);
    for (int n = 0; n < LANES; n++) begin
      if (n != 2) begin
        partition_records(n, 0, 40, 64, -1, 0, 40);
      end
      stage_lane_scan(n, 16'h0e0e, '0, all_keys_high(), 2048, 1);
    end
    wait_drained("R14 region wrap", 100000);
    $display("R14 queue region of partition %0d wrapped four times on lane 2: checked", partition);
  endtask

  // refill round robin against match writes
  // a partition whose entries are all queued is read after at most P - 1 reads of others and written after
  // at most P - 1 other merges, and each other partition holds at most four entries past its queue memory
  // (read, next, head and merge output). That lets about 6 (P - 1) beats pass it, and the limit is twice that.
  localparam int PASS_LIMIT = 12 * (PARTITIONS - 1);

  task automatic queued_partitions_scan(int busy, int fed, logic [15:0] id);
    int held;
    int queued;
    int queued_beats;
    record_t fill[$];
    record_t feed[$];
    string passed;
    held = (busy + 1) % LANES;
    queued = 256 / PARTITIONS - 4;
    for (int i = 0; i < PARTITIONS * queued; i++) begin
      fill.push_back(make_record(make_key(32'(256 * (i + 1)), 8, i % PARTITIONS), 0, 32'($urandom)));
    end
    for (int i = 0; i < 300; i++) begin
      feed.push_back(make_record(make_key(32'(256 * (PARTITIONS * queued + 1 + i)), 8, fed), 0, 32'($urandom)));
    end
    for (int n = 0; n < LANES; n++) begin
      if (n == busy) begin
        stage_scan_begin(n, id, '0, all_keys_high());
        stage_records(n, fill, 4096);
        queued_beats = reference.staged_beats[n];
        stage_records(n, feed, 4096);
        stage_scan_end(n);
      end else begin
        stage_lane_scan(n, id, '0, all_keys_high(), 4096, 1);
      end
    end

    // the fed region fills behind the held lane, after every other entry has been queued
    release_limit[held] = reference.begin_beat[held][reference.begin_beat[held].size() - 1] + 1;
    wait_accepted(busy, queued_beats, 20000);
    wait_stalled(busy, 64, 20000);
    wait_cycles($urandom_range(0, 7));

    for (int d = 0; d < PARTITIONS; d++) begin
      pass_waiting[d] = (d == fed) ? 0 : queued;
      pass_run[d] = 0;
      pass_most[d] = 0;
    end
    pass_watch = 1;
    release_limit[held] = -1;
    wait_drained($sformatf("refill of lane %0d fed on partition %0d", busy, fed), 100000);
    pass_watch = 0;

    passed = "";
    for (int d = 0; d < PARTITIONS; d++) begin
      passed = {passed, $sformatf(" %0d", pass_most[d])};
      if (d != fed) begin
        if (pass_waiting[d] != 0) begin
          reference.fail($sformatf("refill: %0d queued entries of partition %0d were not seen", pass_waiting[d], d));
        end
        if (pass_most[d] > PASS_LIMIT) begin
          reference.fail($sformatf("refill: partition %0d, all queued in lane %0d, was passed by %0d beats of others",
                                   d, busy, pass_most[d]));
        end
      end
    end
    $display("refill lane %0d, matches for partition %0d: most beats passing each partition%s", busy, fed, passed);
  endtask

  task automatic test_refill();
    config_extra_percent = 0;
    out_ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      for (int busy = 0; busy < LANES; busy++) begin
        for (int fed = 0; fed < PARTITIONS; fed++) begin
          queued_partitions_scan(busy, fed, 16'({round[3:0], busy[3:0], fed[7:0]}));
        end
      end
    end
  endtask

  task automatic test_table();
    key_t ab;
    key_t ab_zero;
    key_t ab_one;
    key_t low;
    key_t high;
    config_extra_percent = 25;
    out_ready_percent = 80;
    ab = text_key("ab", 2);
    ab_zero = text_key("ab", 3);
    ab_one = text_key("ab\001", 3);

    // R5 trailing zeros in merge order and in the table
    for (int n = 0; n < LANES; n++) begin
      lane_records[n].push_back(make_record(text_key("a", 1), 0, 5));
      if (n != 1) begin
        lane_records[n].push_back(make_record(ab, 3, 7));
      end
      lane_records[n].push_back(make_record(ab_zero, 3, 7));
      lane_records[n].push_back(make_record(ab_zero, 1, 9));
      lane_records[n].push_back(make_record(text_key("ab", 4), 0, 7));
      lane_records[n].push_back(make_record(ab_one, 0, 7));
      lane_records[n].push_back(make_record(text_key("b", 16), 0, 7));
    end
    lane_writes[2].push_back(key_write(ab, 0, 100));
    lane_writes[3].push_back(key_write(ab_zero, 1, 8));
    stage_scan(16'h0505, 512);

    // R5 trailing zeros at the range bounds
    for (int n = 0; n < LANES; n++) begin
      lane_records[n].push_back(make_record(ab, 0, 1));
      lane_records[n].push_back(make_record(ab_zero, 0, 2));
      lane_records[n].push_back(make_record(text_key("ab", 4), 0, 3));
      lane_records[n].push_back(make_record(ab_one, 0, 4));
    end
    stage_lane_scan(0, 16'h0606, ab_zero, ab_one, 512, 1);
    stage_lane_scan(1, 16'h0606, ab, ab_zero, 512, 1);
    stage_lane_scan(2, 16'h0606, text_key("ab", 4), text_key("ab", 4), 512, 1);
    stage_lane_scan(3, 16'h0606, ab_one, ab, 512, 1);

    // bounds of length zero and an empty range
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < 20; i++) begin
        lane_records[n].push_back(make_record(make_key(32'((i + 1) << 20), $urandom_range(4, 16), -1),
                                              $urandom_range(0, 20), 32'($urandom)));
      end
    end
    low = '0;
    high = make_key(32'(10 << 20), 4, -1);
    stage_lane_scan(0, 16'h0707, low, high, 1024, 1);
    stage_lane_scan(1, 16'h0707, high, low, 1024, 1);
    stage_lane_scan(2, 16'h0707, low, low, 1024, 1);
    stage_lane_scan(3, 16'h0707, high, all_keys_high(), 1024, 1);

    // R14 table writes after TABLE_CLEAR, both ways, equal and larger sequence numbers
    for (int n = 0; n < LANES; n++) begin
      key_t key[8];
      for (int i = 0; i < 8; i++) begin
        key[i] = make_key(32'((i + 1) << 16), 12, -1);
      end
      for (int i = 0; i < 8; i++) begin
        stage_table_write(n, key_write(key[i], i % 2, 32'h8000_0000));
      end
      stage_table_clear(n);
      stage_table_write(n, key_write(key[0], 0, 50));
      stage_table_write(n, key_write(key[1], 1, 50));
      stage_table_write(n, key_write(key[2], 0, 50));
      stage_table_write(n, key_write(key[3], 1, 49));
      stage_scan_begin(n, 16'h0808, '0, all_keys_high());
      begin
        record_t page[$];
        page.push_back(make_record(key[0], 4, 49));
        page.push_back(make_record(key[0], 4, 50));
        page.push_back(make_record(key[1], 4, 10));
        page.push_back(make_record(key[1], 4, 51));
        page.push_back(make_record(key[2], 4, 50));
        stage_page(n, page, 1);
        page.delete();
        stage_table_write(n, key_write(key[3], 0, 200));
        page.push_back(make_record(key[3], 4, 100));
        page.push_back(make_record(key[3], 4, 200));
        page.push_back(make_record(key[4], 4, 0));
        stage_page(n, page, 0);
        page.delete();
        stage_table_write(n, key_write(key[5], 1, 32'hffff_ffff));
        stage_table_write(n, key_write(key[5], 0, 3));
        page.push_back(make_record(key[5], 4, 32'hffff_fffe));
        page.push_back(make_record(key[6], 4, 1));
        stage_table_clear(n);
        stage_page(n, page, 1);
        page.delete();
        page.push_back(make_record(key[7], 0, 1));
        stage_page(n, page, 1);
      end
      stage_scan_end(n);
    end

    // a record that only one way can drop, after a write to the other way of its bucket
    for (int n = 0; n < LANES; n++) begin
      key_t key[2];
      record_t page[$];
      for (int w = 0; w < 2; w++) begin
        key[w] = make_key(32'(((w + 1) << 24) | (n << 16)), 12, -1);
        stage_table_write(n, key_write(key[w], w, 1000));
        stage_table_write(n, key_write(key[w], 1 - w, 3));
      end
      stage_scan_begin(n, 16'h0b0b, '0, all_keys_high());
      for (int w = 0; w < 2; w++) begin
        page.push_back(make_record(key[w], 4, 2));
        page.push_back(make_record(key[w], 4, 500));
        page.push_back(make_record(key[w], 4, 1000));
        page.push_back(make_record(key[w], 4, 1001));
      end
      stage_page(n, page, 1);
      stage_scan_end(n);
    end

    // ties across lanes and within a lane, every key length, idle and ending records
    for (int n = 0; n < LANES; n++) begin
      record_t page[$];
      page.push_back(make_record(make_key(32'h0100_0000, 8, -1), 0, 1));
      stage_page(n, page, 1);
      for (int length = 1; length <= 16; length++) begin
        key_t key;
        key = '0;
        key.length = 5'(length);
        for (int i = 0; i < length; i++) begin
          key.text[127 - 8 * i -: 8] = 8'(8'h20 + i);
        end
        lane_records[n].push_back(make_record(key, 0, 32'(n)));
        if (length % 5 == 0) begin
          lane_records[n].push_back(make_record(key, 2, 32'(n + 10)));
        end
      end
      stage_lane_scan(n, 16'h0909, '0, all_keys_high(), 128, 1);
      page.delete();
      page.push_back(make_record(make_key(32'h0200_0000, 8, -1), 0, 1));
      stage_page(n, page, 1);
    end
    stage_scan(16'h0a00, 256);
    wait_drained("table and key order", 100000);
    $display("R5 R14 table, range and key order cases: checked");
  endtask

  // R4 and R8 format errors
  function automatic void stage_raw_page(int lane, record_t records[$], int cut_bytes, int key_length_override);
    byte_queue_t data;
    page_header(data, lane);
    foreach (records[i]) begin
      append_record(data, records[i]);
    end
    if (key_length_override > 0) begin
      data.push_back(8'(key_length_override));
      for (int i = 0; i < 15; i++) begin
        data.push_back(8'($urandom));
      end
    end
    for (int i = 0; i < cut_bytes; i++) begin
      void'(data.pop_back());
    end
    while (data.size() % 8 != 0) begin
      void'(data.pop_back());
    end
    reference.stage(lane, data, 0);
  endfunction

  task automatic test_malformed();
    config_extra_percent = 0;
    out_ready_percent = 90;

    // errors in idle count toward the first scan
    stage_scan_end(0);
    begin
      byte_queue_t data;
      data.push_back(8'h00);
      for (int i = 0; i < 7; i++) data.push_back(8'($urandom));
      reference.stage(1, data, 1);
      data.delete();
      data.push_back(OP_TABLE_WRITE);
      for (int i = 0; i < 7; i++) data.push_back(8'($urandom));
      reference.stage(2, data, 1);
    end

    for (int n = 0; n < LANES; n++) begin
      stage_scan_begin(n, 16'h0c0c, '0, all_keys_high());
    end
    // lane 1: a key length of 17 after good records
    begin
      record_t page[$];
      for (int i = 0; i < 3; i++) page.push_back(make_record(make_key(32'((i + 1) << 12), 10, -1), 5, 1));
      stage_raw_page(1, page, 0, 17);
    end
    // lane 2: matching records cut by tlast in header, key and value
    for (int cut = 0; cut < 3; cut++) begin
      record_t page[$];
      page.push_back(make_record(make_key(32'((cut + 10) << 12), 10, -1), 5, 1));
      page.push_back(make_record(make_key(32'((cut + 10) << 12 | 1), 16, -1), cut == 2 ? 2000 : 40, 1));
      stage_raw_page(2, page, cut == 0 ? 50 : (cut == 1 ? 40 + 10 : 1000), 0);
    end
    // lane 3: scan begin while active, an unknown opcode, short packets and a key length of 255
    begin
      byte_queue_t data;
      record_t page[$];
      stage_scan_begin(3, 16'h0d0d, '0, '0);
      data.push_back(8'h07);
      for (int i = 0; i < 15; i++) data.push_back(8'($urandom));
      reference.stage(3, data, 1);
      data.delete();
      data.push_back(OP_SCAN_BEGIN);
      for (int i = 0; i < 31; i++) data.push_back(8'(i == 3 ? 0 : $urandom_range(0, 16)));
      reference.stage(3, data, 1);
      data.delete();
      for (int i = 0; i < 40; i++) data.push_back(8'($urandom_range(0, 16)));
      data[0] = OP_SCAN_BEGIN;
      data[5] = 8'd17;
      reference.stage(3, data, 1);
      page.push_back(make_record(make_key(32'(30 << 12), 10, -1), 5, 1));
      stage_raw_page(3, page, 0, 255);
    end
    // lane 0: an oversize page with records before the 16 KiB point
    begin
      record_t page[$];
      int size;
      size = 8;
      for (int i = 0; size < PAGE_LIMIT - 600; i++) begin
        page.push_back(make_record(make_key(32'((i + 40) << 12), 12, -1), 480, 32'(i)));
        size += 500;
      end
      page.push_back(make_record(make_key(32'(2000 << 12), 12, -1), 1200, 1));
      stage_raw_page(0, page, 0, 0);
      page.delete();
      page.push_back(make_record(make_key(32'(2100 << 12), 12, -1), 4, 1));
      stage_page(0, page, 1);
    end
    for (int n = 0; n < LANES; n++) begin
      record_t page[$];
      page.push_back(make_record(make_key(32'(3000 << 12), 9, -1), 3, 5));
      stage_page(n, page, 0);
      stage_scan_end(n);
    end

    // errors are cleared by drain_done
    for (int n = 0; n < LANES; n++) begin
      if (n == 2) begin
        record_t page[$];
        stage_scan_begin(n, 16'h0e0e, '0, all_keys_high());
        page.push_back(make_record(make_key(32'(5 << 12), 10, -1), 5, 1));
        stage_raw_page(n, page, 0, 200);
        stage_scan_end(n);
      end else begin
        if (n == 1) begin
          byte_queue_t data;
          for (int i = 0; i < 40; i++) data.push_back(8'($urandom_range(0, 16)));
          data[0] = OP_SCAN_BEGIN;
          data[4] = 8'd17;
          reference.stage(n, data, 1);
        end
        partition_records(n, 0, 10, 64, -1, 0, 10);
        stage_lane_scan(n, 16'h0e0e, '0, all_keys_high(), 512, 0);
        if (n == 3) begin
          byte_queue_t data;
          page_header(data, n);
          data.push_back(8'd0);
          while (data.size() < PAGE_LIMIT + 16) data.push_back(8'($urandom));
          reference.stage(n, data, 0);
        end
        stage_scan_end(n);
      end
    end
    // a full 16 KiB page with tlast is well formed
    begin
      record_t page[$];
      page.push_back(make_record(make_key(32'(1 << 12), 8, -1), PAGE_LIMIT - 8 - 16, 1));
      stage_scan_begin(0, 16'h0f0f, '0, all_keys_high());
      stage_page(0, page, 0);
      stage_scan_end(0);
      for (int n = 1; n < LANES; n++) begin
        stage_lane_scan(n, 16'h0f0f, '0, all_keys_high(), 512, 1);
      end
    end

    // a header and key that end in the last two beats of a page, from every start offset, in every lane
    for (int n = 0; n < LANES; n++) begin
      int prefix;
      prefix = 8'h40;
      stage_scan_begin(n, 16'h1212, '0, all_keys_high());
      for (int start = 0; start < 8; start++) begin
        for (int beats = 1; beats <= 2; beats++) begin
          for (int longest = 0; longest < 2; longest++) begin
            record_t page[$];
            int filler_key;
            int key_length;
            filler_key = $urandom_range(1, 16);
            page.push_back(make_record(make_key(32'(prefix << 24), filler_key, -1),
                                       (start - filler_key + 16) % 8 + 8 * $urandom_range(0, 2), 32'($urandom)));
            key_length = longest ? 8 * beats - start : $urandom_range(1, 8 * beats - start);
            page.push_back(make_record(make_key(32'((prefix + 1) << 24), key_length, -1),
                                       8 * beats - start - key_length, 32'($urandom)));
            stage_page(n, page, 0);
            prefix += 2;
          end
        end
      end
      stage_scan_end(n);
    end

    // a value that runs past tlast, from every start offset to every end offset, in every lane
    for (int n = 0; n < LANES; n++) begin
      int prefix;
      prefix = 8'h40;
      stage_scan_begin(n, 16'h1010, '0, all_keys_high());
      for (int start = 0; start < 8; start++) begin
        for (int over = 1; over <= 8; over++) begin
          record_t page[$];
          int good_key;
          int cut_key;
          int cut_start;
          int key_end;
          int page_bytes;
          int past;
          good_key = $urandom_range(1, 16);
          page.push_back(make_record(make_key(32'(prefix << 24), good_key, -1),
                                     (start - good_key + 16) % 8 + 8 * $urandom_range(0, 2), 32'($urandom)));
          cut_key = $urandom_range(1, 16);
          cut_start = 8 + record_bytes(page[0]);
          key_end = cut_start + 8 + cut_key;
          page_bytes = (key_end + 7) / 8 * 8 + 8 * $urandom_range(0, 1);
          past = ($urandom_range(7) == 0) ? over + 8 * $urandom_range(1, 60) : over;
          page.push_back(make_record(make_key(32'((prefix + 1) << 24), cut_key, -1), page_bytes - key_end + past,
                                     32'($urandom)));
          stage_raw_page(n, page, past, 0);
          prefix += 2;
        end
      end
      stage_scan_end(n);
    end

    // one to four good records ahead of a value cut by tlast, in every lane
    for (int n = 0; n < LANES; n++) begin
      int prefix;
      prefix = 8'h40;
      stage_scan_begin(n, 16'h1515, '0, all_keys_high());
      for (int page_number = 0; page_number < 24; page_number++) begin
        record_t page[$];
        for (int i = 0; i <= page_number % 4; i++) begin
          page.push_back(make_record(make_key(32'(prefix << 24 | i << 8), 8, -1), $urandom_range(0, 4),
                                     32'($urandom)));
        end
        page.push_back(make_record(make_key(32'((prefix + 1) << 24), 8, -1), 64, 32'($urandom)));
        stage_raw_page(n, page, 56, 0);
        prefix += 2;
      end
      stage_scan_end(n);
    end

    // a page skipped after a bad key length that then runs past 16 KiB is still one error, in every lane
    for (int n = 0; n < LANES; n++) begin
      byte_queue_t data;
      record_t page[$];
      int page_bytes;
      page_bytes = PAGE_LIMIT + 8 * $urandom_range(1, 8);
      stage_scan_begin(n, 16'h1414, '0, all_keys_high());
      page_header(data, n);
      for (int i = 0; i < 3; i++) begin
        append_record(data, make_record(make_key(32'((i + 1) << 12 | n), 10, -1), $urandom_range(0, 30), 32'(i)));
      end
      data.push_back(8'($urandom_range(17, 255)));
      while (data.size() < page_bytes) begin
        data.push_back(8'($urandom));
      end
      reference.stage(n, data, 0);
      page.push_back(make_record(make_key(32'(4000 << 12 | n), 9, -1), 3, 5));
      stage_page(n, page, 0);
      stage_scan_end(n);
    end
    wait_drained("R4 R8 format errors", 200000);
    $display("R4 R8 format errors in every lane and record overruns: checked");

    // tuser of a packet's later beats
    reference.tuser_noise_percent = 30;
    config_extra_percent = 50;
    stage_busy_scan(60, 24, -1);
    wait_drained("tuser on later beats", 20000);
    reference.tuser_noise_percent = 0;
    $display("tuser flipped on 30 percent of later beats: checked");
  endtask

  // lane takes a, a malformed record whose whole key lies above every other, and c after a pause. The next
  // lane takes m, and a < c < m share one partition. When paused, a has left before the malformed record
  // arrives, so the merge is free to act in the cycles after its close.
  task automatic progress_after_malformed(int lane, bit oversize, bit paused);
    string where;
    int other;
    int partition;
    int first_limit;
    int bad_limit;
    key_t keys[3];
    key_t bad_key;
    logic [15:0] id;
    byte_queue_t data;
    record_t page[$];
    int found;
    if (oversize) begin
      where = $sformatf("progress key of lane %0d after a record crossing 16 KiB", lane);
    end else begin
      where = $sformatf("progress key of lane %0d after a record cut after its key", lane);
    end
    partition = $urandom_range(PARTITIONS - 1);
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_key(32'((i + 1) << 28), 8, partition);
    end
    bad_key.text = {{15{8'hff}}, 8'h00};
    bad_key.length = 5'd15;
    id = 16'(16'h7100 + 32 * paused + 16 * oversize + lane);
    other = (lane + 1) % LANES;

    for (int n = 0; n < LANES; n++) begin
      stage_scan_begin(n, id, '0, all_keys_high());
    end
    page.push_back(make_record(keys[0], $urandom_range(0, 8), 32'($urandom)));
    stage_page(lane, page, 1);
    first_limit = reference.staged_beats[lane];

    // value length 65,535, so the page ends inside the value
    page_header(data, lane);
    append_record(data, make_record(bad_key, 0, 32'($urandom)));
    data[10] = 8'hff;
    data[11] = 8'hff;
    if (oversize) begin
      while (data.size() < PAGE_LIMIT + 8 * 2) begin
        data.push_back(8'($urandom));
      end
    end
    reference.stage(lane, data, 0);
    release_limit[lane] = reference.staged_beats[lane];

    page.delete();
    page.push_back(make_record(keys[1], $urandom_range(0, 8), 32'($urandom)));
    stage_page(lane, page, 1);
    page.delete();
    page.push_back(make_record(keys[2], $urandom_range(0, 8), 32'($urandom)));
    stage_page(other, page, 1);
    for (int n = 0; n < LANES; n++) begin
      stage_scan_end(n);
    end

    out_log.delete();
    log_on = 1;
    if (paused) begin
      bad_limit = release_limit[lane];
      release_limit[lane] = first_limit;
      wait_accepted(lane, first_limit, 20000);
      wait_cycles(200);
      release_limit[lane] = bad_limit;
    end
    wait_accepted(lane, release_limit[lane], 20000);
    wait_cycles(400);
    release_limit[lane] = -1;
    wait_drained(where, 20000);
    log_on = 0;

    found = 0;
    foreach (out_log[i]) begin
      if (!out_log[i].last && int'(out_log[i].dest) == partition) begin
        if (found >= 3 || entry_key(out_log[i].data) != keys[found]) begin
          reference.fail($sformatf("%s: entry %0d of partition %0d is %s, expected the keys %s, %s, %s in turn",
                                   where, found, partition, key_string(entry_key(out_log[i].data)),
                                   key_string(keys[0]), key_string(keys[1]), key_string(keys[2])));
        end
        found++;
      end
    end
    if (found != 3) begin
      reference.fail($sformatf("%s: %0d entries of partition %0d, 3 expected", where, found, partition));
    end
  endtask

  task automatic test_malformed_progress();
    config_extra_percent = 0;
    out_ready_percent = 100;
    for (int oversize = 0; oversize < 2; oversize++) begin
      for (int paused = 0; paused < 2; paused++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          progress_after_malformed(lane, oversize[0], paused[0]);
        end
      end
    end
    $display("progress keys after a malformed record with a whole key, in every lane: checked");
  endtask

  // the slow lane's last record lies above its high bound or is superseded, and the next lane sends the key
  // just below it. That entry must leave while the slow lane waits before its SCAN_END.
  task automatic progress_from_record(int slow, int variant, ref logic [127:0] text);
    string where;
    int fast;
    int partition;
    int cycles;
    bit seen;
    bit wrapped;
    logic [15:0] id;
    logic [31:0] sequence_number;
    key_t last_key;
    key_t below_key;
    key_t other_key;
    key_t high;
    where = $sformatf("progress key of lane %0d from its last record, case %0d", slow, variant);
    fast = (slow + 1) % LANES;
    wrapped = fast < slow;
    id = 16'(16'h7200 + 4 * slow + variant);

    // a string and its complement, then equal strings one byte apart in length
    case (variant)
      0: text = {8'($urandom_range(8'h40, 8'hbf)), $urandom, $urandom, $urandom, 16'($urandom),
                 8'($urandom_range(2, 8'hfd))};
      1: text = ~text;
      2: text = {8'($urandom_range(8'h40, 8'hbf)), $urandom, $urandom, $urandom, 16'($urandom), 8'h00};
      default: text = {8'($urandom_range(8'h40, 8'hbf)), $urandom, $urandom, $urandom, 24'h000000};
    endcase
    last_key.text = text;
    last_key.length = (variant == 3) ? 5'd15 : 5'd16;

    // lane 0 wins a tie in the merge, so there the last key is chosen such that clearing any one of its
    // bits never yields the entry's key
    if (wrapped && variant < 2) begin
      last_key.text[0] = 1'b0;
    end
    if (wrapped && variant == 3) begin
      last_key.length = 5'd14;
    end
    below_key = last_key;
    if (variant < 2) begin
      below_key.text = last_key.text - 128'd1;
    end else begin
      below_key.length = last_key.length - 5'd1;
    end
    partition = key_partition(last_key);

    // a match of another partition first, then the last record, which never matches
    other_key = make_key({text[127:120] - 8'd1, 24'($urandom)}, 8, (partition + 1) % PARTITIONS);
    sequence_number = 32'($urandom_range(1, 32'h7fff_ffff));
    high = all_keys_high();
    if (variant % 2 == 0) begin
      high = below_key;
    end else begin
      lane_writes[slow].push_back(key_write(last_key, $urandom_range(1), sequence_number + 32'd1));
    end
    lane_records[slow].push_back(make_record(other_key, $urandom_range(0, 8), 32'($urandom)));
    lane_records[slow].push_back(make_record(last_key, $urandom_range(0, 8), sequence_number));
    lane_records[fast].push_back(make_record(below_key, $urandom_range(0, 8), 32'($urandom)));
    for (int n = 0; n < LANES; n++) begin
      if (n == slow) begin
        stage_lane_scan(n, id, '0, high, 512, 0);
      end else begin
        stage_lane_scan(n, id, '0, all_keys_high(), 512, 1);
      end
    end
    release_limit[slow] = reference.staged_beats[slow];
    stage_scan_end(slow);
    release_limit[fast] = reference.begin_beat[fast][reference.begin_beat[fast].size() - 1] + 1;

    // The entry is sent only well after the last record has closed, because a merge acts on a progress key
    // that it sees for a single cycle.
    out_log.delete();
    log_on = 1;
    wait_accepted(slow, release_limit[slow], 20000);
    wait_cycles(40);
    release_limit[fast] = -1;
    seen = 0;
    for (cycles = 0; cycles < 2000 && !seen; cycles++) begin
      @(posedge core_clk);
      foreach (out_log[i]) begin
        if (!out_log[i].last && entry_key(out_log[i].data) == below_key) begin
          seen = 1;
        end
      end
    end
    if (!seen) begin
      reference.fail($sformatf("%s: %s of lane %0d did not leave in %0d cycles below the last record %s",
                               where, key_string(below_key), fast, cycles, key_string(last_key)));
    end
    release_limit[slow] = -1;
    wait_drained(where, 20000);
    log_on = 0;
  endtask

  // The busy lane fills its region of one partition, because the held lane's low bound lies below every key
  // of that region. Its next match then waits in its match buffer. For each set bit of the first eight key
  // bytes, the fast lane sends a key of another partition above the waiting key with that bit cleared.
  task automatic progress_from_buffer(int busy, bit complement, ref logic [63:0] prefix);
    string where;
    int fast;
    int held;
    int partition;
    int found;
    int cycles;
    logic [15:0] id;
    key_t held_low;
    key_t below_keys[$];
    where = $sformatf("progress key of lane %0d from a match in its buffer, case %0d", busy, complement);
    fast = (busy + 1) % LANES;
    held = (busy + 2) % LANES;
    id = 16'(16'h7300 + 2 * busy + complement);
    prefix = complement ? ~prefix : {$urandom, $urandom};
    held_low.text = {prefix, 64'd0};
    held_low.length = 5'd8;
    partition = key_partition(held_low);

    for (int i = 1; i <= 80; i++) begin
      key_t key;
      key.text = {prefix, 16'(i), 48'd0};
      key.length = 5'd10;
      lane_records[busy].push_back(make_record(key, 0, 32'($urandom)));
    end

    // keys below the prefix, one for each of its set bits
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      logic [63:0] lower;
      lower = (64'd1 << bit_index) - 64'd1;
      if (prefix[bit_index]) begin
        for (int attempt = 0; attempt < 32; attempt++) begin
          key_t key;
          logic [63:0] lower_bits;
          lower_bits = (attempt == 0) ? lower : (prefix | {$urandom, $urandom}) & lower;
          key.text = {(prefix & ~lower & ~(64'd1 << bit_index)) | lower_bits, 64'hffff_ffff_ffff_ffff};
          key.length = 5'd16;
          if (key_partition(key) != partition) begin
            below_keys.push_back(key);
            break;
          end
        end
      end
    end
    if (below_keys.size() == 0) begin
      reference.stimulus_fault("no key below the waiting match");
    end
    below_keys.sort();
    foreach (below_keys[i]) begin
      lane_records[fast].push_back(make_record(below_keys[i], 0, 32'($urandom)));
    end

    for (int n = 0; n < LANES; n++) begin
      if (n == held) begin
        stage_lane_scan(n, id, held_low, all_keys_high(), 512, 0);
      end else begin
        stage_lane_scan(n, id, '0, all_keys_high(), 4096, 1);
      end
    end
    release_limit[held] = reference.staged_beats[held];
    stage_scan_end(held);
    release_limit[fast] = reference.begin_beat[fast][reference.begin_beat[fast].size() - 1] + 1;

    // the entries arrive once the match waits
    out_log.delete();
    log_on = 1;
    wait_stalled(busy, 64, 20000);
    release_limit[fast] = -1;
    found = 0;
    for (cycles = 0; cycles < 2000 && found < below_keys.size(); cycles++) begin
      @(posedge core_clk);
      found = 0;
      foreach (out_log[i]) begin
        foreach (below_keys[k]) begin
          if (!out_log[i].last && entry_key(out_log[i].data) == below_keys[k]) begin
            found++;
          end
        end
      end
    end
    if (found != below_keys.size()) begin
      reference.fail($sformatf("%s: %0d of %0d entries of lane %0d below the waiting match left in %0d cycles",
                               where, found, below_keys.size(), fast, cycles));
    end
    release_limit[held] = -1;
    wait_drained(where, 40000);
    log_on = 0;
  endtask

  task automatic test_progress_rise();
    logic [127:0] text;
    logic [63:0] prefix;
    config_extra_percent = 0;
    out_ready_percent = 100;
    for (int slow = 0; slow < LANES; slow++) begin
      for (int variant = 0; variant < 4; variant++) begin
        progress_from_record(slow, variant, text);
      end
    end
    $display("progress keys from a last record out of range or superseded, in every lane: checked");
    for (int busy = 0; busy < LANES; busy++) begin
      for (int complement = 0; complement < 2; complement++) begin
        progress_from_buffer(busy, complement[0], prefix);
      end
    end
    $display("progress keys from a match waiting behind a full region, in every lane: checked");
  endtask

  // random traffic
  task automatic stage_random_scan();
    key_t low;
    key_t high;
    logic [15:0] id;
    int mode;
    id = 16'($urandom);
    low = '0;
    high = all_keys_high();
    for (int n = 0; n < LANES; n++) begin
      key_t keys[$];
      int count;
      count = $urandom_range(0, 120);
      for (int i = 0; i < count; i++) begin
        key_t key;
        int length;
        length = $urandom_range(1, 16);
        key = '0;
        key.length = 5'(length);
        for (int j = 0; j < length; j++) begin
          key.text[127 - 8 * j -: 8] = ($urandom_range(3) == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom);
        end
        keys.push_back(key);
        if ($urandom_range(9) == 0) keys.push_back(key);
      end
      keys.sort();
      foreach (keys[i]) begin
        logic [31:0] sequence_number;
        sequence_number = 32'($urandom);
        if ($urandom_range(5) == 0) begin
          lane_writes[n].push_back(key_write(keys[i], $urandom_range(1), sequence_number + 32'($urandom_range(0, 2)) - 1));
        end
        lane_records[n].push_back(make_record(keys[i], ($urandom_range(19) == 0) ? $urandom_range(100, 3000)
                                                                                  : $urandom_range(0, 40), sequence_number));
      end
    end
    mode = $urandom_range(3);
    for (int n = 0; n < LANES; n++) begin
      if (mode == 0) begin
        low = make_key(32'($urandom), $urandom_range(4, 16), -1);
        high = make_key(32'($urandom), $urandom_range(4, 16), -1);
        if (low > high) begin
          key_t swap;
          swap = low;
          low = high;
          high = swap;
        end
      end
      if ($urandom_range(7) == 0) begin
        stage_table_clear(n);
      end
      stage_lane_scan(n, id, low, high, $urandom_range(64, 8192), 1);
    end
  endtask

  task automatic test_random();
    config_extra_percent = 20;
    
    for (int scan = 0; scan < 14; scan++) begin
      for (int n = 0; n < LANES; n++) begin
        gap_percent[n] = ($urandom_range(3) == 0) ? 0 : $urandom_range(0, 60);
      end
      case ($urandom_range(3))
        0: out_ready_percent = 100;
        1: out_ready_percent = $urandom_range(5, 40);
        default: out_ready_percent = $urandom_range(40, 100);
      endcase
      if ($urandom_range(1)) begin
        stage_random_scan();
      end else begin
        stage_busy_scan($urandom_range(10, 120), $urandom_range(0, 100), ($urandom_range(3) == 0) ? $urandom_range(PARTITIONS - 1) : -1);
      end
      if ($urandom_range(3) == 0) begin
        int hold;
        hold = $urandom_range(500, 3000);
        wait_cycles($urandom_range(0, 800));
        out_ready_percent = 0;
        wait_cycles(hold);
        out_ready_percent = 100;
      end
      if ($urandom_range(1)) begin
        wait_drained($sformatf("random scan %0d", scan), 200000);
      end
    end
    wait_drained("random", 200000);
  endtask

  // reference self-test
  function automatic void reference_self_test();
    byte_queue_t data;
    string check;
    key_t key;
    logic [191:0] entry;
    check = "123456789";
    for (int i = 0; i < check.len(); i++) data.push_back(check[i]);
    if (crc32c(data) != 32'hE306_9283) reference.fail($sformatf("model crc32c check value %08x", crc32c(data)));
    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(8'h00);
    if (crc32c(data) != 32'h8A91_36AA) reference.fail("model crc32c of 32 zero bytes");
    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(8'(i));
    if (crc32c(data) != 32'h46DD_794E) reference.fail("model crc32c of 32 ascending bytes");
    if (!(text_key("ab", 2) < text_key("ab", 3)) || !(text_key("ab", 3) < text_key("ab\001", 3)) ||
        !(text_key("a", 1) < text_key("ab", 2)) || !(key_t'(0) < text_key("\000", 1))) begin
      reference.fail("model key order");
    end
    if (key_tag(text_key("ab", 2)) == key_tag(text_key("ab", 3))) reference.fail("model tag ignores the length");
    key = text_key("keyvalue", 8);
    if (key_partition(key) != int'(key_hash(key) >> 30)) reference.fail("model partition");
    entry = make_entry(text_key("k", 1), 14'h2abc, 16383, 32'h1234_5678);
    if (entry[191:184] != "k" || entry[183:64] != 0 || entry[63:50] != 14'h2abc || entry[49:36] != 14'h3fff ||
        entry[35:32] != 0 || entry[31:0] != 32'h1234_5678) reference.fail("model entry layout");
  endfunction

  // run control
  initial begin
    int limit_us;
    reference = new();
    core_rst_n = 0;
    dma_rst_n = 0;
    bait_mode = 1;
    monitor_on = 0;
    out_ready_percent = 100;
    out_ready_budget = -1;
    out_ready_force = 0;
    window_on = 0;
    time_on = 0;
    pass_watch = 0;
    config_extra_percent = 10;
    recovery_clusters = 20;
    recovery_partition = -1;
    core_fall_edges = 0;
    core_rise_edges = 0;
    dma_fall_edges = 0;
    core_cycle = 0;
    for (int n = 0; n < LANES; n++) begin
      holding[n] = 0;
      presenting_bait[n] = 1;
      accepted[n] = 0;
      bait_accepted[n] = 0;
      release_limit[n] = -1;
      gap_percent[n] = 0;
      stall_run[n] = 0;
      page_counter[n] = 0;
      window_valid[n] = 0;
      window_taken[n] = 0;
      must_accept[n] = 0;
      must_accept_valid[n] = 0;
      must_accept_missed[n] = 0;
      page_tvalid[n] = 0;
      page_tdata[n] = '0;
      page_tuser[n] = 0;
      page_tlast[n] = 0;
    end
    out_tready = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    reference_self_test();

    #(40.0);
    avoid_edges();
    core_rst_n = 1;
    dma_rst_n = 1;
    bait_mode = 0;
    monitor_on = 1;
    wait_cycles(8);

    // a run may name several tests, separated by commas, because sign-off allows the bench twelve runs
    for (int first = 0; first <= test_name.len(); ) begin
      int last;
      last = first;
      while (last < test_name.len() && test_name[last] != ",") begin
        last++;
      end
      run_test(test_name.substr(first, last - 1));
      first = last + 1;
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "merge_rate": test_merge_rate();
      "reset_core": test_reset_core();
      "reset_dma": test_reset_dma();
      "reset_min": test_reset_min();
      "reset_sequence": test_reset_sequence();
      "reset_edge": test_reset_edge();
      "review": test_review();
      "table": test_table();
      "malformed": test_malformed();
      "malformed_progress": test_malformed_progress();
      "progress_rise": test_progress_rise();
      "random": test_random();
      "refill": test_refill();
      default: reference.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    $display("SUMMARY test %s: %0d beats checked (%0d entries, %0d end beats, %0d aborted), %0d lost in resets, %0d errors",
             test_name, reference.beats_checked, reference.entries_checked, reference.end_beats_checked,
             reference.aborted_beats, reference.lost_entries, reference.error_count);
    if (reference.error_count == 0 && reference.end_beats_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog and early stop
  initial begin
    #(2_000_000.0);
    reference.fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish_run();
  end

  always @(posedge core_clk) begin
    if (reference != null && reference.error_count > 30) begin
      $display("stopping after %0d errors", reference.error_count);
      finish_run();
    end
  end

endmodule
