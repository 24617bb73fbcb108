module kvs_out_stream
  import kvs_pkg::*;
(
  input  logic                   dma_clk,
  input  logic                   dma_reset,
  input  logic                   dma_hold,
  input  logic                   dma_clear,
  input  logic                   core_reset_seen,
  input  logic                   scan_en,
  input  logic                   read_valid,
  input  logic [ENTRY_WIDTH-1:0] read_data,
  input  logic [2:0]             read_dest,
  input  logic                   read_last,
  output logic                   read_accept,
  output logic                   beat_taken,
  output logic [ENTRY_WIDTH-1:0] out_tdata,
  output logic [2:0]             out_tdest,
  output logic                   out_tlast,
  output logic                   out_tvalid,
  input  logic                   out_tready
);

  localparam int BEAT_WIDTH = ENTRY_WIDTH + 4;

  logic                  output_from_fifo;
  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic [PARTITIONS-1:0] open;
  logic                  abort_pending;
  logic                  abort_owed;
  logic                  core_reset_seen_last;

  // moves
  logic                  output_take;
  logic                  output_free;
  logic                  read_move;
  logic                  skid_to_output;
  logic                  read_to_output;
  logic                  read_to_skid;
  logic                  abort_to_output;
  logic                  output_load;

  assign output_take = out_tvalid & out_tready;
  assign output_free = ~out_tvalid | output_take;
  assign read_accept = ~skid_valid & ~abort_pending & ~dma_hold;
  assign read_move = read_valid & read_accept;
  assign skid_to_output = output_free & skid_valid & ~dma_hold;
  assign read_to_output = output_free & read_move;
  assign read_to_skid = ~output_free & read_move;
  assign abort_to_output = abort_pending & ~dma_hold & ~out_tvalid & (|open);
  assign output_load = skid_to_output | read_to_output | abort_to_output;
  assign beat_taken = output_take & output_from_fifo;

  // aborted end beat for the lowest open partition
  logic [2:0]            abort_dest;
  logic [BEAT_WIDTH-1:0] abort_beat;

  always_comb begin
    abort_dest = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (open[p]) begin
        abort_dest = 3'(p);
      end
    end
  end

  assign abort_beat = {168'd0, STATUS_CORE_RESET, 16'd0, abort_dest, 1'b1};

  // output and skid registers
  logic [BEAT_WIDTH-1:0] output_next;
  logic                  output_clock;
  logic                  skid_clock;

  always_comb begin
    if (skid_to_output) begin
      output_next = skid_beat;
    end else if (read_to_output) begin
      output_next = {read_data, read_dest, read_last};
    end else begin
      output_next = abort_beat;
    end
  end

  kvs_clock_gate u_output_gate (
    .clock(dma_clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  kvs_clock_gate u_skid_gate (
    .clock(dma_clk),
    .enable(read_to_skid),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge output_clock) begin
    out_tdata <= output_next[BEAT_WIDTH-1:4];
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= {read_data, read_dest, read_last};
  end

  // state
  //
  // a core reset owes aborted end beats for the open partitions, and a later DMA reset alone leaves that
  // duty and the open flags, since it changes nothing that the host has taken. only overlapping resets,
  // seen here as the DMA reset while the core's in-reset flag is up, drop both
  logic both_resets;
  logic core_reset_start;
  logic core_reset_over;

  assign both_resets = dma_reset & core_reset_seen;
  assign core_reset_start = core_reset_seen & ~core_reset_seen_last;
  assign core_reset_over = ~core_reset_seen & ~dma_hold;

  always_ff @(posedge dma_clk) begin
    core_reset_seen_last <= core_reset_seen;
  end

  // a beat is transferred at every edge at which out_tvalid and out_tready are both 1, the edge at which a DMA
  // reset takes hold included, so the open flags follow every transfer
  always_ff @(posedge dma_clk) begin
    if (both_resets) begin
      open <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (output_take & (out_tdest == 3'(p))) begin
          open[p] <= ~out_tlast;
        end
      end
    end
  end

  always_ff @(posedge dma_clk) begin
    if (dma_reset) begin
      out_tvalid <= 1'b0;
      out_tdest <= '0;
      out_tlast <= 1'b0;
      output_from_fifo <= 1'b0;
      skid_valid <= 1'b0;
      if (both_resets) begin
        abort_pending <= 1'b0;
        abort_owed <= 1'b0;
      end
    end else begin
      if (output_load) begin
        out_tvalid <= 1'b1;
        {out_tdest, out_tlast} <= output_next[3:0];
        output_from_fifo <= ~abort_to_output;
      end else if (output_take) begin
        out_tvalid <= 1'b0;
      end

      if (read_to_skid) begin
        skid_valid <= 1'b1;
      end else if (skid_to_output) begin
        skid_valid <= 1'b0;
      end

      if (abort_pending & ~dma_hold & ~out_tvalid & ~(|open)) begin
        abort_pending <= 1'b0;
      end

      // the prefetch is dropped at every clear, and the beat on the port finishes before the aborted beats.
      // the duty usually falls due at the clear that follows the core reset, but when that clear came first,
      // as while an earlier DMA reset's handshake was still open, it falls due once the port runs again
      if (dma_clear) begin
        skid_valid <= 1'b0;
        output_from_fifo <= 1'b0;
      end

      if (abort_owed & (dma_clear | core_reset_over)) begin
        abort_pending <= 1'b1;
        abort_owed <= 1'b0;
      end

      if (core_reset_start) begin
        abort_owed <= 1'b1;
      end
    end
  end

endmodule
