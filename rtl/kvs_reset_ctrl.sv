module kvs_reset_ctrl
  import kvs_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             dma_clk,
  input  logic             dma_rst_n,
  input  logic             test_mode,
  output logic             core_reset,
  output logic             dma_reset,
  output logic [LANES-1:0] lane_rst_n,
  output logic             core_fifo_hold,
  output logic             core_fifo_clear,
  output logic             dma_fifo_hold,
  output logic             dma_fifo_clear,
  output logic             dma_core_in_reset
);

  function automatic logic [1:0] phase_index(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] phase_gray(input logic [1:0] index);
    return {index[1], index[1] ^ index[0]};
  endfunction

  // reset synchronizers
  logic core_rst_n_sync;
  logic dma_rst_n_sync;

  kvs_sync #(.WIDTH(1)) u_core_reset_sync (
    .clock(core_clk),
    .data_in(core_rst_n),
    .data_out(core_rst_n_sync)
  );

  kvs_sync #(.WIDTH(1)) u_dma_reset_sync (
    .clock(dma_clk),
    .data_in(dma_rst_n),
    .data_out(dma_rst_n_sync)
  );

  assign core_reset = test_mode ? ~core_rst_n : ~core_rst_n_sync;
  assign dma_reset = test_mode ? ~dma_rst_n : ~dma_rst_n_sync;

  // one reset register for each lane, placed beside it. synthesis must keep the four copies apart
  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    logic lane_reset_register;

    always_ff @(posedge core_clk) begin
      lane_reset_register <= ~core_reset;
    end

    assign lane_rst_n[l] = lane_reset_register;
  end

  // fifo clear handshake
  //
  // each side steps a two-bit gray phase, even when idle and odd while it asks for a clear. it steps to odd
  // on its own reset or on the other side's request, and back to even, clearing its pointer, once the other
  // side has reached the same request and its own reset has ended. a side runs only while both phases are
  // even and equal. a domain reset never resets its own phase, because a jump would break the other side's
  // view, so the phases restart from zero only while each side sees both resets.
  logic [1:0] core_phase;
  logic [1:0] dma_phase;
  logic [1:0] core_phase_seen;
  logic [1:0] dma_phase_seen;
  logic       core_in_reset;
  logic       dma_in_reset;
  logic       core_in_reset_seen;
  logic       dma_in_reset_seen;

  kvs_sync #(.WIDTH(3)) u_core_to_dma_sync (
    .clock(dma_clk),
    .data_in({core_in_reset, core_phase}),
    .data_out({core_in_reset_seen, core_phase_seen})
  );

  kvs_sync #(.WIDTH(3)) u_dma_to_core_sync (
    .clock(core_clk),
    .data_in({dma_in_reset, dma_phase}),
    .data_out({dma_in_reset_seen, dma_phase_seen})
  );

  // core side
  logic [1:0] core_distance;
  logic       core_odd;
  logic       core_both;
  logic       core_pending;
  logic       core_step_even;
  logic       core_step_odd;
  logic       core_released;

  assign core_distance = phase_index(dma_phase_seen) - phase_index(core_phase);
  assign core_odd = core_phase[1] ^ core_phase[0];
  assign core_both = core_reset & dma_in_reset_seen;

  // only a power-up state can show a distance of two, and the core side steps over it so that the phases meet
  assign core_step_even = ~core_odd & ((core_distance == 2'd1) | (core_distance == 2'd2) | (core_pending & (core_distance == 2'd0)));
  assign core_step_odd = core_odd & ~core_reset & (core_distance != 2'd3);
  assign core_released = ~core_odd & (core_distance == 2'd0) & ~core_pending & ~core_reset;
  assign core_fifo_clear = core_both | core_step_odd;

  always_ff @(posedge core_clk) begin
    core_in_reset <= core_reset;
    core_fifo_hold <= ~core_released;
    if (core_both) begin
      core_phase <= '0;
      core_pending <= 1'b1;
    end else begin
      if (core_step_even | core_step_odd) begin
        core_phase <= phase_gray(phase_index(core_phase) + 2'd1);
      end
      core_pending <= (core_pending | (core_reset & ~core_odd)) & ~core_step_even;
    end
  end

  assign dma_core_in_reset = core_in_reset_seen;

  // dma side
  logic [1:0] dma_distance;
  logic       dma_odd;
  logic       dma_both;
  logic       dma_pending;
  logic       dma_step_even;
  logic       dma_step_odd;
  logic       dma_released;

  assign dma_distance = phase_index(core_phase_seen) - phase_index(dma_phase);
  assign dma_odd = dma_phase[1] ^ dma_phase[0];
  assign dma_both = dma_reset & core_in_reset_seen;

  assign dma_step_even = ~dma_odd & ((dma_distance == 2'd1) | (dma_pending & (dma_distance == 2'd0)));
  assign dma_step_odd = dma_odd & ~dma_reset & ((dma_distance == 2'd0) | (dma_distance == 2'd1));
  assign dma_released = ~dma_odd & (dma_distance == 2'd0) & ~dma_pending & ~dma_reset;
  assign dma_fifo_clear = dma_both | dma_step_odd;

  always_ff @(posedge dma_clk) begin
    dma_in_reset <= dma_reset;
    dma_fifo_hold <= ~dma_released;
    if (dma_both) begin
      dma_phase <= '0;
      dma_pending <= 1'b1;
    end else begin
      if (dma_step_even | dma_step_odd) begin
        dma_phase <= phase_gray(phase_index(dma_phase) + 2'd1);
      end
      dma_pending <= (dma_pending | (dma_reset & ~dma_odd)) & ~dma_step_even;
    end
  end

endmodule
