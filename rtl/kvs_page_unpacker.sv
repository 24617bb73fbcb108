module kvs_page_unpacker (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [63:0]  page_tdata,
  input  logic         page_tuser,
  input  logic         page_tlast,
  input  logic         page_tvalid,
  output logic         page_tready,
  input  logic         hold,

  output logic         token_valid,
  input  logic         token_ready,
  output logic         token_config,
  output logic [127:0] token_key,
  output logic [4:0]   token_key_length,
  output logic [31:0]  token_sequence,
  output logic [13:0]  token_page_index,
  output logic [13:0]  token_offset,
  output logic [319:0] token_packet,
  output logic [5:0]   token_packet_bytes,

  output logic         close_valid,
  output logic         close_ok,
  output logic         format_error
);

  typedef enum logic [1:0] {
    RECORDS,
    PADDING,
    SKIPPING
  } page_state_t;

  localparam logic [10:0] LAST_BEAT = 11'd2047;
  localparam logic [16:0] HEADER_DISTANCE = 17'd8;

  // input skid
  logic        page_ready;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        skid_next;
  logic        accept;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_user;
  logic        push_last;
  logic        push;
  logic        room;

  // window
  logic [3:0]       window_valid;
  logic [3:0][63:0] window_data;
  logic [3:0]       window_user;
  logic [3:0]       window_last;
  logic [31:0][7:0] window_bytes;
  logic [3:0]       shifted_valid;
  logic [3:0]       fill;

  // parse state
  page_state_t state;
  logic [16:0] distance;
  logic        record_open;
  logic [10:0] beat_index;
  logic [13:0] page_index;

  // head beat decode
  logic        head_valid;
  logic        head_page;
  logic        boundary_near;
  logic        boundary_within;
  logic [2:0]  boundary_offset;
  logic [2:0]  page_end;
  logic [3:0]  span;
  logic        window_complete;
  logic [7:0]  key_length;
  logic        key_zero;
  logic        key_long;
  logic        fits;
  logic        start;
  logic        emit;
  logic        terminator;
  logic        start_error;
  logic        closing;
  logic        value_error;
  logic        limit_error;
  logic        page_error;
  logic        needs_token;
  logic        token_free;
  logic        pop;

  // lengths for each start offset
  logic [7:0][16:0] offset_distance;
  logic [7:0]       offset_fits_two;
  logic [7:0]       offset_fits_three;

  // record extraction
  logic [223:0] extract;
  logic [127:0] record_key;
  logic [192:0] record_fields;

  // token register
  logic [319:0] token_data;
  logic [2:0]   token_beats;
  logic         load_record;
  logic         load_config;
  logic         finish_config;

  // input side
  // page_tready comes straight from its flop, which sees rst_n one edge before the rest of the lane,
  // so no beat is taken at the edge where the lane's logic enters reset
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign accept = page_ready & page_tvalid;
  assign push_valid = skid_valid | accept;
  assign push_data = skid_valid ? skid_data : page_tdata;
  assign push_user = skid_valid ? skid_user : page_tuser;
  assign push_last = skid_valid ? skid_last : page_tlast;
  assign room = pop | ~window_valid[3];
  assign push = push_valid & room;
  assign skid_next = push_valid & ~room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      page_ready <= 1'b0;
    end else begin
      page_ready <= ~hold & ~skid_next & reset_n;
    end
  end

  // port copy of page_ready
  // It drives page_tready alone and holds the inverted value, so that the flop's own inverting output
  // is the port. The back end clocks it from an early branch beside the page pins, for the port's
  // pin-referenced budget.
  logic page_tready_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      page_tready_n <= 1'b1;
    end else begin
      page_tready_n <= ~(~hold & ~skid_next & reset_n);
    end
  end

  assign page_tready = ~page_tready_n;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  // packet kind from its first beat
  logic packet_first;
  logic packet_user;
  logic push_kind;

  assign push_kind = packet_first ? push_user : packet_user;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      packet_first <= 1'b1;
    end else if (push) begin
      packet_first <= push_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push & packet_first) begin
      packet_user <= push_user;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      skid_data <= page_tdata;
      skid_user <= page_tuser;
      skid_last <= page_tlast;
    end
  end

  // window fill and shift
  assign shifted_valid = pop ? {1'b0, window_valid[3:1]} : window_valid;
  assign fill[0] = push & ~shifted_valid[0];
  assign fill[3:1] = {3{push}} & ~shifted_valid[3:1] & shifted_valid[2:0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window_valid <= 4'b0000;
    end else if (push) begin
      window_valid <= {shifted_valid[2:0], 1'b1};
    end else begin
      window_valid <= shifted_valid;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (fill[i]) begin
        window_data[i] <= push_data;
        window_user[i] <= push_kind;
        window_last[i] <= push_last;
      end else if (pop) begin
        window_data[i] <= window_data[i + 1];
        window_user[i] <= window_user[i + 1];
        window_last[i] <= window_last[i + 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill[3]) begin
      window_data[3] <= push_data;
      window_user[3] <= push_kind;
      window_last[3] <= push_last;
    end
  end

  assign window_bytes = window_data;

  // head beat
  assign head_valid = window_valid[0];
  assign head_page = ~window_user[0];
  assign boundary_near = distance[16:3] == 14'd0;
  assign boundary_offset = distance[2:0];
  assign boundary_within = boundary_near | (distance == HEADER_DISTANCE);

  // page end within the window
  assign page_end[0] = window_last[0] | (beat_index == LAST_BEAT);
  assign page_end[1] = window_last[1] | (beat_index == LAST_BEAT - 11'd1);
  assign page_end[2] = window_last[2] | (beat_index == LAST_BEAT - 11'd2);
  assign span[0] = page_end[0];
  assign span[1] = ~page_end[0] & window_valid[1] & page_end[1];
  assign span[2] = ~page_end[0] & window_valid[1] & ~page_end[1] & window_valid[2] & page_end[2];
  assign span[3] = ~page_end[0] & window_valid[1] & ~page_end[1] & window_valid[2] & ~page_end[2] & window_valid[3];
  assign window_complete = |span;

  // the next record distance is summed for all eight start offsets ahead of the select, to keep the offset loop short
  for (genvar s = 0; s < 8; s++) begin : g_offset
    assign offset_distance[s] = 17'(s) + {12'd0, window_bytes[s][4:0]} + {1'b0, window_bytes[s + 3], window_bytes[s + 2]};
    assign offset_fits_two[s] = window_bytes[s] <= 8'(8 - s);
    assign offset_fits_three[s] = window_bytes[s] <= 8'(16 - s);
  end

  // record decision
  assign key_length = window_bytes[boundary_offset];
  assign key_zero = key_length == 8'd0;
  assign key_long = key_length > 8'd16;
  assign fits = span[3] | (span[2] & offset_fits_three[boundary_offset]) | (span[1] & offset_fits_two[boundary_offset]);
  assign start = head_page & (state == RECORDS) & boundary_near;
  assign emit = start & ~key_zero & ~key_long & fits;
  assign terminator = start & key_zero;
  assign start_error = start & ~key_zero & (key_long | ~fits);
  assign closing = record_open & (boundary_within | page_end[0]);
  assign value_error = record_open & ~boundary_within & page_end[0];
  assign limit_error = head_page & (beat_index == LAST_BEAT) & ~window_last[0] & (state != SKIPPING);
  assign page_error = start_error | value_error | limit_error;

  // a close waits with the record start for the token register, so it never overtakes its own token
  assign needs_token = window_user[0] | ((state == RECORDS) & (boundary_within | page_end[0]));
  assign token_free = ~token_valid | token_ready;
  assign pop = head_valid & (~start | window_complete) & (~needs_token | token_free);

  // parse state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= RECORDS;
      distance <= HEADER_DISTANCE;
      record_open <= 1'b0;
      beat_index <= 11'd0;
    end else if (pop) begin
      record_open <= emit | (record_open & ~closing);
      if (window_last[0]) begin
        state <= RECORDS;
        distance <= HEADER_DISTANCE;
        beat_index <= 11'd0;
      end else begin
        if (page_error) begin
          state <= SKIPPING;
        end else if (terminator) begin
          state <= PADDING;
        end
        if (boundary_near) begin
          distance <= offset_distance[boundary_offset];
        end else begin
          distance <= distance - HEADER_DISTANCE;
        end
        if (beat_index != LAST_BEAT) begin
          beat_index <= beat_index + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop & head_page & (beat_index == 11'd0)) begin
      page_index <= {window_bytes[1][5:0], window_bytes[0]};
    end
  end

  // close and error pulses
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      close_valid <= 1'b0;
      close_ok <= 1'b0;
      format_error <= 1'b0;
    end else begin
      close_valid <= pop & closing;
      close_ok <= boundary_within;
      format_error <= pop & page_error;
    end
  end

  // header and key extraction
  assign extract = window_bytes[31:4] >> {boundary_offset, 3'b000};

  for (genvar i = 0; i < 16; i++) begin : g_key
    assign record_key[127 - 8 * i -: 8] = (key_length[4:0] > 5'(i)) ? extract[32 + 8 * i +: 8] : 8'd0;
  end

  assign record_fields = {key_length[4:0], beat_index, boundary_offset, page_index, extract[31:0], record_key};

  // token register
  assign load_record = pop & emit;
  assign load_config = pop & window_user[0];
  assign finish_config = load_config & window_last[0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
      token_config <= 1'b0;
    end else begin
      token_valid <= load_record | finish_config | (token_valid & ~token_ready);
      if (load_record) begin
        token_config <= 1'b0;
      end else if (finish_config) begin
        token_config <= 1'b1;
      end
    end
  end

  // configuration beats are gathered in the token register itself, which stays free until the last beat
  always_ff @(posedge core_clk) begin
    if (load_record) begin
      token_data[192:0] <= record_fields;
    end
    for (int j = 0; j < 5; j++) begin
      if (load_config & (beat_index == 11'(j))) begin
        token_data[64 * j +: 64] <= window_data[0];
      end else if (load_config & (beat_index == 11'd0)) begin
        token_data[64 * j +: 64] <= 64'd0;
      end
    end
    if (finish_config) begin
      token_beats <= (beat_index > 11'd3) ? 3'd5 : beat_index[2:0] + 3'd1;
    end
  end

  assign token_key = token_data[127:0];
  assign token_sequence = token_data[159:128];
  assign token_page_index = token_data[173:160];
  assign token_offset = token_data[187:174];
  assign token_key_length = token_data[192:188];
  assign token_packet = token_data;
  assign token_packet_bytes = {token_beats, 3'b000};

endmodule
