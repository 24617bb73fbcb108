module kvs_xprop_probe #(
  parameter NAME = "",
  parameter RULE = "always",
  parameter CLOCK = "core_clk",
  parameter int WIDTH = 1,
  parameter int KNOWN_FROM = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] value,
  input  logic             qualifier,
  input  int               cycle,
  input  int               release_cycle,
  input  logic             report,
  output logic             failed
);

  int   checked;
  int   first_seen;
  int   last_seen;
  int   last_unknown;
  int   first_known;
  logic in_window;

  initial begin
    failed = 1'b0;
    checked = 0;
    first_seen = -1;
    last_seen = -1;
    last_unknown = -1;
  end

  assign in_window = release_cycle >= 0 && cycle - release_cycle >= KNOWN_FROM;

  // sampled mid-cycle, so every register has settled and no input is changing
  always @(negedge clock) begin
    if (qualifier !== 1'b0) begin
      if (first_seen < 0) begin
        first_seen = cycle;
      end
      last_seen = cycle;
      if (in_window) begin
        checked++;
      end
      if ($isunknown(value)) begin
        last_unknown = cycle;
        if (in_window && !failed) begin
          failed = 1'b1;
          $display("FAIL xprop: %0s is %h at %0s cycle %0d after reset release (%0s)", NAME, value, CLOCK,
                   cycle - release_cycle, RULE);
        end
      end
    end
  end

  // a signal with a rule other than always may go unsampled, which is reported but is no failure
  always @(posedge report) begin
    first_known = (last_unknown < 0 ? first_seen : last_unknown + 1) - release_cycle;
    if (checked == 0 && RULE == "always") begin
      failed = 1'b1;
      $display("FAIL xprop: %0s was never sampled", NAME);
    end else if (checked == 0) begin
      $display("xprop  %-34s %-8s %-26s not exercised", NAME, CLOCK, RULE);
    end else if (last_unknown == last_seen) begin
      $display("xprop  %-34s %-8s %-26s unknown at the end      checked %5d  FAIL", NAME, CLOCK, RULE, checked);
    end else begin
      $display("xprop  %-34s %-8s %-26s known from cycle %5d  checked %5d  %0s", NAME, CLOCK, RULE,
               first_known, checked, failed ? "FAIL" : "ok");
    end
  end

endmodule
