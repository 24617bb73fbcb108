module kvs_match_buffer #(
  parameter int PARTITIONS = kvs_pkg::PARTITIONS,
  localparam int PARTITION_WIDTH = $clog2(PARTITIONS)
) (
  input  logic                       clock,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       insert_valid,
  input  logic [191:0]               insert_entry,
  input  logic [PARTITION_WIDTH-1:0] insert_partition,
  input  logic [3:0]                 insert_record,

  input  logic                       close_valid,
  input  logic                       close_ok,

  output logic                       full,
  output logic                       empty,
  output logic                       urgent,
  output logic                       head_commit,
  output logic                       head_drop,
  output logic [191:0]               head_entry,
  output logic [PARTITION_WIDTH-1:0] head_partition,
  input  logic                       head_written,

  output logic [3:0]                 close_count,
  output logic [15:0]                close_results
);

  // close tracking
  // Records are numbered modulo 16 as they leave the unpacker. At most eight records lie between
  // the unpacker and the head of this buffer, so a close count at most eight ahead of a record
  // number means its close has arrived.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      close_count <= 4'h0;
    end else if (close_valid) begin
      close_count <= close_count + 4'h1;
    end
  end

  always_ff @(posedge clock) begin
    if (close_valid) begin
      close_results[close_count] <= close_ok;
    end
  end

  logic [3:0] insert_distance;
  logic       insert_closed_before;
  logic       insert_closing_now;

  assign insert_distance = close_count - insert_record;
  assign insert_closed_before = (insert_distance != 4'h0) & ~(insert_distance[3] & (insert_distance[2:0] != 3'h0));
  assign insert_closing_now = close_valid & (close_count == insert_record);

  // entries
  logic [191:0]               entry [4];
  logic [PARTITION_WIDTH-1:0] entry_partition [4];
  logic [3:0]                 entry_record [4];
  logic [3:0]                 entry_valid;
  logic [3:0]                 entry_closed;
  logic [3:0]                 entry_ok;
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 count;
  logic                       insert;
  logic                       remove;
  logic                       head_closed;
  logic                       head_ok;

  assign insert = insert_valid & ~full;
  assign head_closed = entry_closed[read_pointer];
  assign head_ok = entry_ok[read_pointer];
  assign head_commit = entry_valid[read_pointer] & head_closed & head_ok;
  assign head_drop = entry_valid[read_pointer] & head_closed & ~head_ok;
  assign remove = head_written | head_drop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                       load;
    logic                       entry_clock;
    logic [191:0]               stored_entry;
    logic [PARTITION_WIDTH-1:0] stored_partition;
    logic [3:0]                 stored_record;

    assign load = insert & (write_pointer == 2'(e));

    kvs_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_entry <= insert_entry;
      stored_partition <= insert_partition;
      stored_record <= insert_record;
    end

    assign entry[e] = stored_entry;
    assign entry_partition[e] = stored_partition;
    assign entry_record[e] = stored_record;

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (load) begin
        entry_valid[e] <= 1'b1;
      end else if (remove & (read_pointer == 2'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (load) begin
        entry_closed[e] <= insert_closed_before | insert_closing_now;
        entry_ok[e] <= insert_closed_before ? close_results[insert_record] : close_ok;
      end else if (close_valid & ~entry_closed[e] & (close_count == entry_record[e])) begin
        entry_closed[e] <= 1'b1;
        entry_ok[e] <= close_ok;
      end
    end
  end

  // pointers
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (insert) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(insert) - 3'(remove);
    end
  end

  assign full = count[2];
  assign empty = count == 3'd0;
  assign urgent = count >= 3'd3;
  assign head_entry = entry[read_pointer];
  assign head_partition = entry_partition[read_pointer];

endmodule
