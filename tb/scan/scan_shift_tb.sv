`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLE_LIMIT = 4096;
  localparam int REPORTED_MISMATCHES = 4;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks at 10 ns in shift
  // dma_clk rises 3 ns after core_clk, and scan_in changes and scan_out is sampled between the
  // rising edges of both, so one shift cycle serves the chains of either clock.
  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 dma_clk = ~dma_clk;
  end

`ifdef SCAN_LEVEL_TOP
  kvs_top dut (
    .core_clk    (core_clk),
    .dma_clk     (dma_clk),
    .core_rst_n  (1'b1),
    .dma_rst_n   (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .page0_tdata (64'd0),
    .page0_tuser (1'b0),
    .page0_tlast (1'b0),
    .page0_tvalid(1'b0),
    .page0_tready(),
    .page1_tdata (64'd0),
    .page1_tuser (1'b0),
    .page1_tlast (1'b0),
    .page1_tvalid(1'b0),
    .page1_tready(),
    .page2_tdata (64'd0),
    .page2_tuser (1'b0),
    .page2_tlast (1'b0),
    .page2_tvalid(1'b0),
    .page2_tready(),
    .page3_tdata (64'd0),
    .page3_tuser (1'b0),
    .page3_tlast (1'b0),
    .page3_tvalid(1'b0),
    .page3_tready(),
    .out_tdata   (),
    .out_tdest   (),
    .out_tlast   (),
    .out_tvalid  (),
    .out_tready  (1'b0)
  );
`else
  kvs_lane dut (
    .core_clk       (core_clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .page_tdata     (64'd0),
    .page_tuser     (1'b0),
    .page_tlast     (1'b0),
    .page_tvalid    (1'b0),
    .page_tready    (),
    .head_entry     (),
    .head_valid     (),
    .queue_empty    (),
    .head_pop       ('0),
    .progress_key   (),
    .progress_length(),
    .progress_done  (),
    .scan_id        (),
    .error_count    (),
    .drain_done     (1'b0)
  );
`endif

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][CYCLE_LIMIT];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_failure [CHAINS];

  // chain table from the netlist trace
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains= table");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, flops, parity) != 3 || index != chain) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", path, chain);
      end
      if (flops < 1 || parity > 1) begin
        $fatal(1, "scan shift: %s gives chain %0d %0d flops, parity %0d", path, chain, flops, parity);
      end
      length[chain] = flops;
      inverting[chain] = parity[0];
    end
    if (!$feof(file) && $fscanf(file, "%d", index) == 1) begin
      $fatal(1, "scan shift: %s has more than %0d chains", path, CHAINS);
    end
    $fclose(file);
  endtask

  // xorshift32 stream for each chain, with its own seed
  task automatic make_patterns(int cycles);
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  initial begin
    int window;
    int longest;
    int cycles;
    int failed;
    logic expected;
    logic observed;

    read_chains();
    if (!$value$plusargs("window=%d", window)) begin
      window = 256;
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + window;
    if (cycles > CYCLE_LIMIT) begin
      $fatal(1, "scan shift: %0d cycles exceed the limit of %0d", cycles, CYCLE_LIMIT);
    end
    make_patterns(cycles);
    foreach (first_failure[chain]) begin
      first_failure[chain] = -1;
    end

    // shift every chain at once
    // A chain of L flops shows the bit shifted in at cycle c at cycle c + L, inverted when L
    // and the inverters on the way are odd in total.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverting[chain];
          observed = scan_out[chain];
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end
          if (observed !== expected) begin
            mismatches[chain]++;
            if (first_failure[chain] < 0) begin
              first_failure[chain] = cycle;
            end
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("chain %2d  cycle %4d  scan_out %b, expected %b", chain, cycle, observed, expected);
            end
          end
        end
      end
      #6;
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %2d  %4d flops  %-9s  %4d bits  PASS", chain, length[chain],
                 inverting[chain] ? "inverting" : "in phase", compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  %4d flops  %-9s  %4d bits  FAIL (%0d wrong, %0d unknown, first at cycle %0d)",
                 chain, length[chain], inverting[chain] ? "inverting" : "in phase", compared[chain],
                 mismatches[chain], unknowns[chain], first_failure[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d passed, %0d failed", CHAINS, cycles,
             CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
