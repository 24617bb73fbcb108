module kvs_lane #(
  parameter int PARTITIONS = kvs_pkg::PARTITIONS,
  localparam int PARTITION_WIDTH = $clog2(PARTITIONS)
) (
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic [63:0]               page_tdata,
  input  logic                      page_tuser,
  input  logic                      page_tlast,
  input  logic                      page_tvalid,
  output logic                      page_tready,

  output logic [PARTITIONS*192-1:0] head_entry,
  output logic [PARTITIONS-1:0]     head_valid,
  output logic [PARTITIONS-1:0]     queue_empty,
  input  logic [PARTITIONS-1:0]     head_pop,

  output logic [127:0]              progress_key,
  output logic [4:0]                progress_length,
  output logic                      progress_done,
  output logic [15:0]               scan_id,
  output logic [15:0]               error_count,
  input  logic                      drain_done,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [5:0]                scan_in,
  output logic [5:0]                scan_out
);

  assign scan_out = 6'b000000;

  // unpacker
  logic         hold;
  logic         token_valid;
  logic         token_ready;
  logic         token_config;
  logic [127:0] token_key;
  logic [4:0]   token_key_length;
  logic [31:0]  token_sequence;
  logic [13:0]  token_page_index;
  logic [13:0]  token_offset;
  logic [319:0] token_packet;
  logic [5:0]   token_packet_bytes;
  logic         close_valid;
  logic         close_ok;
  logic         format_error;

  // the lane's logic enters reset one edge after page_tready falls
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  kvs_page_unpacker u_unpacker (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .page_tdata         (page_tdata),
    .page_tuser         (page_tuser),
    .page_tlast         (page_tlast),
    .page_tvalid        (page_tvalid),
    .page_tready        (page_tready),
    .hold               (hold),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_config       (token_config),
    .token_key          (token_key),
    .token_key_length   (token_key_length),
    .token_sequence     (token_sequence),
    .token_page_index   (token_page_index),
    .token_offset       (token_offset),
    .token_packet       (token_packet),
    .token_packet_bytes (token_packet_bytes),
    .close_valid        (close_valid),
    .close_ok           (close_ok),
    .format_error       (format_error)
  );

  // pipeline control
  // Every stage up to the table compare moves together. A match that finds the match buffer full
  // holds the decision stage and everything above it, and a table clear holds everything above
  // the decision stage.
  logic clearing;
  logic buffer_full;
  logic buffer_empty;
  logic stall;
  logic advance;
  logic begin_wait;
  logic token_accept;
  logic record_accept;
  logic s3_valid;

  assign stall = s3_valid & buffer_full;
  assign advance = ~stall & ~clearing;
  assign token_ready = advance & ~begin_wait;
  assign token_accept = token_valid & token_ready;
  assign record_accept = token_accept & ~token_config;
  assign hold = clearing | begin_wait | buffer_full;

  // configuration
  logic         scan_begin;
  logic [127:0] begin_low_key;
  logic [4:0]   begin_low_length;
  logic         scan_active;
  logic         scan_open;
  logic [127:0] low_key;
  logic [4:0]   low_length;
  logic [127:0] high_key;
  logic [4:0]   high_length;
  logic         table_write;
  logic         table_clear;
  logic         write_way;
  logic [7:0]   write_bucket;
  logic [31:0]  write_tag;
  logic [31:0]  write_sequence;
  logic         pipeline_idle;

  kvs_config u_config (
    .clock              (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .token_valid        (token_valid),
    .token_config       (token_config),
    .token_packet       (token_packet),
    .token_packet_bytes (token_packet_bytes),
    .token_accept       (token_accept),
    .format_error       (format_error),
    .drain_done         (drain_done),
    .pipeline_idle      (pipeline_idle),
    .begin_wait         (begin_wait),
    .scan_begin         (scan_begin),
    .begin_low_key      (begin_low_key),
    .begin_low_length   (begin_low_length),
    .scan_active        (scan_active),
    .scan_open          (scan_open),
    .low_key            (low_key),
    .low_length         (low_length),
    .high_key           (high_key),
    .high_length        (high_length),
    .table_write        (table_write),
    .table_clear        (table_clear),
    .write_way          (write_way),
    .write_bucket       (write_bucket),
    .write_tag          (write_tag),
    .write_sequence     (write_sequence),
    .progress_done      (progress_done),
    .scan_id            (scan_id),
    .error_count        (error_count)
  );

  // hash, tag and range
  logic [31:0] hash;
  logic [31:0] tag;
  logic        above_low;
  logic        below_high;

  kvs_crc32c u_crc (
    .key        (token_key),
    .key_length (token_key_length),
    .hash       (hash),
    .tag        (tag)
  );

  kvs_range_check u_range (
    .key         (token_key),
    .key_length  (token_key_length),
    .low_key     (low_key),
    .low_length  (low_length),
    .high_key    (high_key),
    .high_length (high_length),
    .above_low   (above_low),
    .below_high  (below_high)
  );

  // record numbers for matching closes
  logic [3:0] record_number;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_number <= 4'h0;
    end else if (record_accept) begin
      record_number <= record_number + 4'h1;
    end
  end

  // stage 1: hash and range
  logic         s1_candidate;
  logic         s1_progress;
  logic         s1_write;
  logic         s1_clear;
  logic         s1_clock;
  logic [127:0] s1_key;
  logic [4:0]   s1_length;
  logic [31:0]  s1_sequence;
  logic [13:0]  s1_page_index;
  logic [13:0]  s1_offset;
  logic [15:0]  s1_hash_high;
  logic [7:0]   s1_bucket;
  logic [31:0]  s1_tag;
  logic         s1_way;
  logic [3:0]   s1_record;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s1_candidate <= 1'b0;
      s1_progress <= 1'b0;
      s1_write <= 1'b0;
      s1_clear <= 1'b0;
    end else if (advance) begin
      s1_candidate <= record_accept & scan_active & above_low & below_high;
      s1_progress <= record_accept & scan_open & above_low;
      s1_write <= table_write;
      s1_clear <= table_clear;
    end
  end

  kvs_clock_gate u_s1_gate (
    .clock       (core_clk),
    .enable      (token_accept),
    .test_enable (scan_en),
    .gated_clock (s1_clock)
  );

  // table writes travel in the record fields
  always_ff @(posedge s1_clock) begin
    s1_key <= token_key;
    s1_length <= token_key_length;
    s1_sequence <= token_config ? write_sequence : token_sequence;
    s1_page_index <= token_page_index;
    s1_offset <= token_offset;
    s1_hash_high <= hash[31:16];
    s1_bucket <= token_config ? write_bucket : hash[7:0];
    s1_tag <= token_config ? write_tag : tag;
    s1_way <= write_way;
    s1_record <= record_number;
  end

  // stage 2: table read
  logic                       s2_candidate;
  logic                       s2_clock;
  logic [127:0]               s2_key;
  logic [4:0]                 s2_length;
  logic [31:0]                s2_sequence;
  logic [13:0]                s2_page_index;
  logic [13:0]                s2_offset;
  logic [7:0]                 s2_bucket;
  logic [31:0]                s2_tag;
  logic [PARTITION_WIDTH-1:0] s2_partition;
  logic [3:0]                 s2_record;
  logic [31:0]                partition_product;
  logic                       superseded;

  assign partition_product = {16'h0000, s1_hash_high} * 32'(PARTITIONS);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s2_candidate <= 1'b0;
    end else if (advance) begin
      s2_candidate <= s1_candidate;
    end
  end

  kvs_clock_gate u_s2_gate (
    .clock       (core_clk),
    .enable      (advance & s1_candidate),
    .test_enable (scan_en),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_key <= s1_key;
    s2_length <= s1_length;
    s2_sequence <= s1_sequence;
    s2_page_index <= s1_page_index;
    s2_offset <= s1_offset;
    s2_bucket <= s1_bucket;
    s2_tag <= s1_tag;
    s2_partition <= partition_product[16+:PARTITION_WIDTH];
    s2_record <= s1_record;
  end

  kvs_version_table u_table (
    .clock            (core_clk),
    .rst_n            (reset_n),
    .stall            (stall),
    .stage_bucket     (s1_bucket),
    .lookup_valid     (s1_candidate),
    .write_valid      (s1_write),
    .write_way        (s1_way),
    .write_tag        (s1_tag),
    .write_sequence   (s1_sequence),
    .clear_start      (advance & s1_clear),
    .compare_valid    (s2_candidate),
    .compare_bucket   (s2_bucket),
    .compare_tag      (s2_tag),
    .compare_sequence (s2_sequence),
    .clearing         (clearing),
    .superseded       (superseded)
  );

  // stage 3: decision
  logic                       s3_clock;
  logic [191:0]               s3_entry;
  logic [PARTITION_WIDTH-1:0] s3_partition;
  logic [3:0]                 s3_record;
  logic                       s2_advance;

  assign s2_advance = advance & s2_candidate;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_advance & ~superseded;
    end
  end

  kvs_clock_gate u_s3_gate (
    .clock       (core_clk),
    .enable      (s2_advance),
    .test_enable (scan_en),
    .gated_clock (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_entry <= {s2_key, s2_page_index, s2_offset, 4'(s2_length - 5'd1), s2_sequence};
    s3_partition <= s2_partition;
    s3_record <= s2_record;
  end

  // match buffer and queues
  logic                       buffer_urgent;
  logic                       head_commit;
  logic                       head_drop;
  logic [3:0]                 close_count;
  logic [15:0]                close_results;
  logic [191:0]               buffer_head;
  logic [PARTITION_WIDTH-1:0] buffer_head_partition;
  logic                       head_written;

  kvs_match_buffer #(
    .PARTITIONS (PARTITIONS)
  ) u_match_buffer (
    .clock            (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .insert_valid     (s3_valid),
    .insert_entry     (s3_entry),
    .insert_partition (s3_partition),
    .insert_record    (s3_record),
    .close_valid      (close_valid),
    .close_ok         (close_ok),
    .full             (buffer_full),
    .empty            (buffer_empty),
    .urgent           (buffer_urgent),
    .head_commit      (head_commit),
    .head_drop        (head_drop),
    .head_entry       (buffer_head),
    .head_partition   (buffer_head_partition),
    .head_written     (head_written),
    .close_count      (close_count),
    .close_results    (close_results)
  );

  kvs_partition_queue #(
    .PARTITIONS (PARTITIONS)
  ) u_queue (
    .clock           (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_valid     (head_commit),
    .write_urgent    (buffer_urgent),
    .write_partition (buffer_head_partition),
    .write_entry     (buffer_head),
    .write_done      (head_written),
    .head_entry      (head_entry),
    .head_valid      (head_valid),
    .queue_empty     (queue_empty),
    .head_pop        (head_pop)
  );

  assign pipeline_idle = ~s1_candidate & ~s2_candidate & ~s3_valid & buffer_empty;

  // progress key
  // A key bounds the lane only once its record has closed without error, because a malformed record's
  // key need not be in order. The oldest closed match still ahead of the queues bounds every key the lane
  // has yet to present. Without one, the last well-formed record at or above the low bound does, since
  // a lane's well-formed records arrive in key order. Records close in order, and a record's close
  // arrives before the next record is taken, so at most one record is open and s1_key still holds it.
  logic         record_pending;
  logic         pending_closed_ok;
  logic [127:0] bound_key;
  logic [4:0]   bound_length;
  logic [127:0] bound_key_next;
  logic [4:0]   bound_length_next;

  assign pending_closed_ok = record_pending & close_valid & close_ok;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_pending <= 1'b0;
    end else if (record_accept) begin
      record_pending <= scan_open & above_low;
    end else if (close_valid) begin
      record_pending <= 1'b0;
    end
  end

  // drain_done arrives late in the cycle, so it enters both clock-gate enables at their last gate
  logic progress_clear;
  logic bound_load;
  logic bound_clock;

  assign progress_clear = !reset_n | drain_done;
  assign bound_load = progress_clear | scan_begin | pending_closed_ok;

  always_comb begin
    if (progress_clear) begin
      bound_key_next = 128'h0;
      bound_length_next = 5'd0;
    end else if (scan_begin) begin
      bound_key_next = begin_low_key;
      bound_length_next = begin_low_length;
    end else begin
      bound_key_next = s1_key;
      bound_length_next = s1_length;
    end
  end

  kvs_clock_gate u_bound_gate (
    .clock       (core_clk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clock (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    bound_key <= bound_key_next;
    bound_length <= bound_length_next;
  end

  // close state of a record in stages 1 to 3, as the match buffer judges its entries
  function automatic logic record_closed(input logic [3:0] record);
    logic [3:0] distance;
    distance = close_count - record;
    return (distance != 4'h0) & ~(distance[3] & (distance[2:0] != 3'h0));
  endfunction

  // oldest match in flight: its key once it has closed well-formed, nothing while it is malformed,
  // and the well-formed bound while it is open or when none is in flight
  logic         progress_step;
  logic         step_from_bound;
  logic [127:0] step_key;
  logic [4:0]   step_length;

  always_comb begin
    progress_step = 1'b1;
    step_from_bound = 1'b0;
    step_key = s1_key;
    step_length = s1_length;
    if (!buffer_empty) begin
      step_key = buffer_head[191:64];
      step_length = {1'b0, buffer_head[35:32]} + 5'd1;
      progress_step = ~head_drop;
      step_from_bound = ~head_commit;
    end else if (s3_valid) begin
      step_key = s3_entry[191:64];
      step_length = {1'b0, s3_entry[35:32]} + 5'd1;
      progress_step = ~record_closed(s3_record) | close_results[s3_record];
      step_from_bound = ~record_closed(s3_record);
    end else if (s2_candidate) begin
      step_key = s2_key;
      step_length = s2_length;
      progress_step = ~record_closed(s2_record) | close_results[s2_record];
      step_from_bound = ~record_closed(s2_record);
    end else if (s1_candidate) begin
      progress_step = ~record_closed(s1_record) | close_results[s1_record];
      step_from_bound = ~record_closed(s1_record);
    end else begin
      step_from_bound = 1'b1;
    end
  end

  logic         progress_load;
  logic         progress_clock;
  logic [127:0] progress_key_next;
  logic [4:0]   progress_length_next;

  assign progress_load = progress_clear | scan_begin | (scan_open & progress_step);

  always_comb begin
    if (progress_clear | scan_begin) begin
      progress_key_next = bound_key_next;
      progress_length_next = bound_length_next;
    end else if (step_from_bound) begin
      progress_key_next = pending_closed_ok ? s1_key : bound_key;
      progress_length_next = pending_closed_ok ? s1_length : bound_length;
    end else begin
      progress_key_next = step_key;
      progress_length_next = step_length;
    end
  end

  kvs_clock_gate u_progress_gate (
    .clock       (core_clk),
    .enable      (progress_load),
    .test_enable (scan_en),
    .gated_clock (progress_clock)
  );

  always_ff @(posedge progress_clock) begin
    progress_key <= progress_key_next;
    progress_length <= progress_length_next;
  end

endmodule
