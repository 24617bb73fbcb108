package kvs_ref_pkg;

  import kvs_pkg::*;

  typedef logic [7:0] byte_queue_t[$];

  typedef struct packed {
    logic [127:0] text;
    logic [4:0] length;
  } key_t;

  typedef struct packed {
    key_t key;
    logic [15:0] value_length;
    logic [31:0] sequence_number;
  } record_t;

  typedef struct packed {
    logic [63:0] data;
    logic user;
    logic last;
  } beat_t;

  // status rule of an expected end-of-scan beat
  localparam logic [1:0] RULE_COMPLETE = 2'd0;
  localparam logic [1:0] RULE_DMA = 2'd2;
  localparam logic [1:0] RULE_EITHER = 2'd3;

  // whether an end-of-scan beat pending at a dma reset must be sent again
  localparam logic [1:0] RESEND_MUST = 2'd0;
  localparam logic [1:0] RESEND_MAY = 2'd1;
  localparam logic [1:0] RESEND_NEVER = 2'd2;

  typedef struct packed {
    logic [191:0] data;
    logic last;
    logic [1:0] rule;
    logic [1:0] resend;
    logic [31:0] serial;
  } expect_t;

  localparam int PAGE_LIMIT = 16384;
  localparam int LOST_LIMIT = 66;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ACTIVE = 1;
  localparam int STATE_ENDING = 2;

  // crc32c and the derived fields
  function automatic logic [31:0] crc32c(byte_queue_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] key_byte(key_t key, int index);
    return key.text[127 - 8 * index -: 8];
  endfunction

  function automatic logic [31:0] key_hash(key_t key);
    byte_queue_t data;
    for (int i = 0; i < 8; i++) begin
      data.push_back(key_byte(key, i));
    end
    return crc32c(data);
  endfunction

  function automatic int key_partition(key_t key);
    logic [31:0] hash;
    int unsigned upper;
    hash = key_hash(key);
    upper = int'(hash[31:16]);
    return int'((upper * PARTITIONS) >> 16);
  endfunction

  function automatic logic [7:0] key_bucket(key_t key);
    logic [31:0] hash;
    hash = key_hash(key);
    return hash[7:0];
  endfunction

  function automatic logic [31:0] key_tag(key_t key);
    byte_queue_t data;
    for (int i = 0; i < 16; i++) begin
      data.push_back(key_byte(key, i));
    end
    data.push_back({3'd0, key.length});
    return crc32c(data);
  endfunction

  // key text from bytes, zero beyond the length
  function automatic key_t key_from_bytes(byte_queue_t data, int first, int length);
    key_t key;
    key.text = '0;
    key.length = 5'(length);
    for (int i = 0; i < length; i++) begin
      key.text[127 - 8 * i -: 8] = data[first + i];
    end
    return key;
  endfunction

  function automatic logic [191:0] make_entry(key_t key, logic [13:0] page_index, int offset,
                                              logic [31:0] sequence_number);
    logic [13:0] offset_field;
    logic [3:0] length_field;
    offset_field = 14'(offset);
    length_field = 4'(key.length - 5'd1);
    return {key.text, page_index, offset_field, length_field, sequence_number};
  endfunction

  function automatic key_t entry_key(logic [191:0] entry);
    key_t key;
    key.text = entry[191:64];
    key.length = {1'b0, entry[35:32]} + 5'd1;
    return key;
  endfunction

  function automatic string key_string(key_t key);
    string text;
    text = "";
    for (int i = 0; i < int'(key.length); i++) begin
      text = {text, $sformatf("%02x", key_byte(key, i))};
    end
    return $sformatf("%s/%0d", text, key.length);
  endfunction

  function automatic string entry_string(logic [191:0] data, logic last);
    if (last) begin
      return $sformatf("end id=%04x status=%0d count=%0d errors=%0d,%0d,%0d,%0d high=%016x",
                       data[15:0], data[23:16], data[63:32], data[79:64], data[95:80],
                       data[111:96], data[127:112], data[191:128]);
    end
    return $sformatf("entry key=%s page=%0d offset=%0d seq=%08x", key_string(entry_key(data)),
                     data[63:50], data[49:36], data[31:0]);
  endfunction

  class scan_record;
    int serial;
    logic [15:0] scan_id[LANES];
    int errors[LANES];
    bit ended[LANES];
    logic [191:0] entries[LANES][PARTITIONS][$];

    function new(int serial_number);
      serial = serial_number;
      foreach (scan_id[n]) begin
        scan_id[n] = '0;
        errors[n] = 0;
        ended[n] = 0;
      end
    endfunction
  endclass

  class kvs_reference;

    // lane models
    int state[LANES];
    logic [63:0] table_ways[LANES][2][256];
    key_t low_bound[LANES];
    key_t high_bound[LANES];
    int pending_errors[LANES];
    int scan_index[LANES];
    int staged_beats[LANES];
    beat_t beat_queue[LANES][$];
    int tuser_noise_percent;
    int begin_beat[LANES][$];
    int end_beat[LANES][$];
    int first_match_beat[LANES][$];

    // scans of the current reset epoch
    scan_record scans[$];
    int emitted;
    int epoch_first_serial;
    int next_serial;

    // expected output
    expect_t expected[PARTITIONS][$];
    int received_entries[int];

    // checker state
    int old_count[PARTITIONS];
    bit abort_pending[PARTITIONS];
    bit open[PARTITIONS];
    int dma_skip[PARTITIONS];
    int last_skip[PARTITIONS];
    bit aborts_allowed;
    int last_abort_dest;
    int aborted_beats;
    int lost_entries;
    int accepted_at_fall[LANES];

    // results
    int error_count;
    int stimulus_faults;
    int beats_checked;
    int entries_checked;
    int end_beats_checked;

    function new();
      next_serial = 0;
      error_count = 0;
      stimulus_faults = 0;
      beats_checked = 0;
      entries_checked = 0;
      end_beats_checked = 0;
      aborted_beats = 0;
      lost_entries = 0;
      tuser_noise_percent = 0;
      aborts_allowed = 1;
      last_abort_dest = -1;
      foreach (old_count[d]) begin
        old_count[d] = 0;
        abort_pending[d] = 0;
        open[d] = 0;
        dma_skip[d] = 0;
        last_skip[d] = 0;
      end
      reset_lanes();
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 30) begin
        $display("%0t ERROR %s", $time, message);
      end
    endfunction

    // a stimulus that the specification leaves open is a fault of the testbench
    function void stimulus_fault(string message);
      stimulus_faults++;
      fail({"testbench stimulus: ", message});
    endfunction

    function void reset_lanes();
      for (int n = 0; n < LANES; n++) begin
        state[n] = STATE_IDLE;
        for (int w = 0; w < 2; w++) begin
          for (int b = 0; b < 256; b++) begin
            table_ways[n][w][b] = '0;
          end
        end
        low_bound[n] = '0;
        high_bound[n] = '0;
        pending_errors[n] = 0;
        scan_index[n] = 0;
        staged_beats[n] = 0;
        beat_queue[n].delete();
        begin_beat[n].delete();
        end_beat[n].delete();
        first_match_beat[n].delete();
      end
      if (emitted < scans.size()) begin
        stimulus_fault("a scan was staged only in part when its lanes were reset");
      end
      scans.delete();
      emitted = 0;
      epoch_first_serial = next_serial;
    endfunction

    // staging: beats for the driver and the model in stream order
    function void stage(int lane, byte_queue_t data, bit user);
      int first_beat;
      int beats;
      first_beat = staged_beats[lane];
      while (data.size() % 8 != 0) begin
        data.push_back(8'($urandom));
      end
      beats = data.size() / 8;
      for (int i = 0; i < beats; i++) begin
        beat_t beat;
        for (int j = 0; j < 8; j++) begin
          beat.data[8 * j +: 8] = data[8 * i + j];
        end
        // only the first beat's tuser decides the packet's kind
        beat.user = (i > 0 && $urandom_range(99) < tuser_noise_percent) ? !user : user;
        beat.last = (i == beats - 1);
        beat_queue[lane].push_back(beat);
      end
      staged_beats[lane] += beats;
      if (user) begin
        consume_config(lane, data, first_beat + beats - 1);
      end else begin
        consume_page(lane, data, first_beat);
      end
    endfunction

    function void count_error(int lane);
      if (state[lane] == STATE_ENDING) begin
        stimulus_fault($sformatf("lane %0d format error between SCAN_END and SCAN_BEGIN", lane));
      end
      pending_errors[lane]++;
    endfunction

    function scan_record scan_at(int index);
      while (scans.size() <= index) begin
        scan_record record;
        record = new(next_serial);
        next_serial++;
        scans.push_back(record);
      end
      return scans[index];
    endfunction

    function void consume_config(int lane, byte_queue_t data, int last_beat);
      logic [7:0] opcode;
      opcode = data[0];
      case (opcode)
        OP_SCAN_BEGIN: begin
          if (state[lane] == STATE_ENDING && (data.size() < 40 || data[4] > 16 || data[5] > 16)) begin
            state[lane] = STATE_IDLE;
            pending_errors[lane]++;
          end else if (data.size() < 40 || data[4] > 16 || data[5] > 16) begin
            count_error(lane);
          end else if (state[lane] == STATE_ACTIVE) begin
            count_error(lane);
          end else begin
            scan_record record;
            record = scan_at(scan_index[lane]);
            record.scan_id[lane] = {data[3], data[2]};
            low_bound[lane] = key_from_bytes(data, 8, int'(data[4]));
            high_bound[lane] = key_from_bytes(data, 24, int'(data[5]));
            begin_beat[lane].push_back(last_beat);
            end_beat[lane].push_back(-1);
            first_match_beat[lane].push_back(-1);
            scan_index[lane]++;
            state[lane] = STATE_ACTIVE;
          end
        end
        OP_SCAN_END: begin
          if (state[lane] == STATE_ACTIVE) begin
            scan_record record;
            record = scans[scan_index[lane] - 1];
            record.errors[lane] = pending_errors[lane];
            record.ended[lane] = 1;
            end_beat[lane][scan_index[lane] - 1] = last_beat;
            pending_errors[lane] = 0;
            state[lane] = STATE_ENDING;
            emit_ready_scans();
          end else begin
            count_error(lane);
          end
        end
        OP_TABLE_WRITE: begin
          if (data.size() < 16) begin
            count_error(lane);
          end else begin
            table_ways[lane][data[1][0]][data[2]] = {data[7], data[6], data[5], data[4],
                                                     data[11], data[10], data[9], data[8]};
          end
        end
        OP_TABLE_CLEAR: begin
          for (int w = 0; w < 2; w++) begin
            for (int b = 0; b < 256; b++) begin
              table_ways[lane][w][b] = '0;
            end
          end
        end
        default: begin
          count_error(lane);
        end
      endcase
    endfunction

    function void consume_page(int lane, byte_queue_t data, int first_beat);
      int limit;
      bit oversize;
      bit malformed;
      bit done;
      int offset;
      logic [13:0] page_index;
      limit = data.size();
      oversize = 0;
      if (limit > PAGE_LIMIT) begin
        oversize = 1;
        limit = PAGE_LIMIT;
      end
      page_index = {data[1][5:0], data[0]};
      offset = 8;
      malformed = 0;
      done = 0;
      while (!done) begin
        int key_length;
        int value_length;
        int record_end;
        if (offset >= limit) begin
          if (oversize) begin
            stimulus_fault("oversize page whose last record ends at the 16 KiB point");
          end
          done = 1;
        end else if (data[offset] == 8'd0) begin
          done = 1;
        end else if (data[offset] > 8'd16 || offset + 8 > limit) begin
          malformed = 1;
          done = 1;
        end else begin
          key_length = int'(data[offset]);
          value_length = int'({data[offset + 3], data[offset + 2]});
          record_end = offset + 8 + key_length + value_length;
          if (record_end > limit) begin
            malformed = 1;
            done = 1;
          end else begin
            decide(lane, key_from_bytes(data, offset + 8, key_length),
                   {data[offset + 7], data[offset + 6], data[offset + 5], data[offset + 4]}, page_index, offset,
                   first_beat + (record_end - 1) / 8);
            offset = record_end;
          end
        end
      end
      if (malformed || oversize) begin
        count_error(lane);
      end
    endfunction

    function bit superseded(int lane, key_t key, logic [31:0] sequence_number);
      logic [7:0] bucket;
      logic [31:0] tag;
      bucket = key_bucket(key);
      tag = key_tag(key);
      for (int w = 0; w < 2; w++) begin
        if (table_ways[lane][w][bucket][63:32] == tag && table_ways[lane][w][bucket][31:0] > sequence_number) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit would_match(int lane, key_t key, logic [31:0] sequence_number);
      if (state[lane] != STATE_ACTIVE) begin
        return 0;
      end
      if (key < low_bound[lane] || key > high_bound[lane]) begin
        return 0;
      end
      return !superseded(lane, key, sequence_number);
    endfunction

    function void decide(int lane, key_t key, logic [31:0] sequence_number, logic [13:0] page_index,
                         int offset, int last_beat);
      int index;
      scan_record record;
      if (!would_match(lane, key, sequence_number)) begin
        return;
      end
      index = scan_index[lane] - 1;
      record = scans[index];
      record.entries[lane][key_partition(key)].push_back(make_entry(key, page_index, offset, sequence_number));
      if (first_match_beat[lane][index] < 0) begin
        first_match_beat[lane][index] = last_beat;
      end
    endfunction

    // merge of one partition: key order, ties by lane, then arrival
    function void emit_ready_scans();
      while (emitted < scans.size()) begin
        scan_record record;
        bit complete;
        record = scans[emitted];
        complete = 1;
        for (int n = 0; n < LANES; n++) begin
          complete &= record.ended[n];
        end
        if (!complete) begin
          break;
        end
        for (int p = 0; p < PARTITIONS; p++) begin
          int position[LANES];
          int count;
          expect_t item;
          count = 0;
          foreach (position[n]) begin
            position[n] = 0;
          end
          forever begin
            int best;
            key_t best_key;
            best = -1;
            best_key = '0;
            for (int n = 0; n < LANES; n++) begin
              if (position[n] < record.entries[n][p].size()) begin
                key_t candidate;
                candidate = entry_key(record.entries[n][p][position[n]]);
                if (best < 0 || candidate < best_key) begin
                  best = n;
                  best_key = candidate;
                end
              end
            end
            if (best < 0) begin
              break;
            end
            item.data = record.entries[best][p][position[best]];
            item.last = 0;
            item.rule = RULE_COMPLETE;
            item.resend = RESEND_MUST;
            item.serial = 32'(record.serial);
            expected[p].push_back(item);
            position[best]++;
            count++;
          end
          item.data = {64'd0, 16'(saturate(record.errors[3])), 16'(saturate(record.errors[2])),
                       16'(saturate(record.errors[1])), 16'(saturate(record.errors[0])),
                       32'(count), 8'd0, STATUS_COMPLETE, record.scan_id[0]};
          item.last = 1;
          item.rule = RULE_COMPLETE;
          item.resend = RESEND_MUST;
          item.serial = 32'(record.serial);
          expected[p].push_back(item);
        end
        emitted++;
      end
    endfunction

    function int saturate(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    // output checking
    function bit item_matches(expect_t item, logic [191:0] data, logic last);
      logic [191:0] masked;
      logic [7:0] status;
      if (item.last != last) begin
        return 0;
      end
      if (!last) begin
        return item.data == data;
      end
      masked = data;
      masked[23:16] = '0;
      if (masked != item.data) begin
        return 0;
      end
      status = data[23:16];
      case (item.rule)
        RULE_COMPLETE: return status == STATUS_COMPLETE;
        RULE_DMA: return status == STATUS_DMA_RESET;
        default: return status == STATUS_COMPLETE || status == STATUS_DMA_RESET;
      endcase
    endfunction

    function void accept_item(int dest, logic [191:0] data, logic last);
      expect_t item;
      item = expected[dest].pop_front();
      if (last) begin
        open[dest] = 0;
        end_beats_checked++;
      end else begin
        open[dest] = 1;
        received_entries[int'(item.serial)]++;
        entries_checked++;
      end
    endfunction

    function void drop_front(int dest, int count);
      for (int i = 0; i < count; i++) begin
        if (expected[dest].size() > 0) begin
          void'(expected[dest].pop_front());
        end
      end
    endfunction

    function bit is_abort_beat(logic [191:0] data, logic last);
      return last && data == (192'(STATUS_CORE_RESET) << 16);
    endfunction

    function void receive(logic [191:0] data, logic [2:0] tdest, logic last);
      int dest;
      beats_checked++;
      if (int'(tdest) >= PARTITIONS) begin
        fail($sformatf("out_tdest %0d is not a partition: %s", tdest, entry_string(data, last)));
        return;
      end
      dest = int'(tdest);

      // after a core reset
      if (abort_pending[dest]) begin
        if (is_abort_beat(data, last)) begin
          if (!aborts_allowed) begin
            fail($sformatf("aborted end-of-scan beat on tdest %0d after both resets", dest));
          end else if (!open[dest]) begin
            fail($sformatf("aborted end-of-scan beat on tdest %0d, which had no entry since its last end beat", dest));
          end
          if (dest <= last_abort_dest) begin
            fail($sformatf("aborted end-of-scan beat on tdest %0d after one on tdest %0d", dest, last_abort_dest));
          end
          last_abort_dest = dest;
          drop_front(dest, old_count[dest]);
          old_count[dest] = 0;
          abort_pending[dest] = 0;
          open[dest] = 0;
          aborted_beats++;
          return;
        end
        if (old_count[dest] > 0 && item_matches(expected[dest][0], data, last)) begin
          accept_item(dest, data, last);
          old_count[dest]--;
          return;
        end
        if (open[dest] && aborts_allowed) begin
          fail($sformatf("tdest %0d had an open entry at the core reset but sent %s before an aborted end beat",
                         dest, entry_string(data, last)));
        end
        drop_front(dest, old_count[dest]);
        old_count[dest] = 0;
        abort_pending[dest] = 0;
        open[dest] = 0;
      end
      if (is_abort_beat(data, last)) begin
        fail($sformatf("aborted end-of-scan beat on tdest %0d without a core reset", dest));
        return;
      end

      // first beat after a dma reset may follow lost entries
      if (dma_skip[dest] == 2) begin
        int position;
        position = -1;
        for (int i = 0; i < expected[dest].size() && position < 0; i++) begin
          if (expected[dest][i].resend != RESEND_NEVER && item_matches(expected[dest][i], data, last)) begin
            position = i;
          end else if (expected[dest][i].last && expected[dest][i].resend == RESEND_MUST) begin
            i = expected[dest].size();
          end
        end
        dma_skip[dest] = 0;
        if (position < 0) begin
          fail($sformatf("tdest %0d after the dma reset: %s is not a later beat of its scan (next expected %s)",
                         dest, entry_string(data, last), next_string(dest)));
          return;
        end
        if (position > LOST_LIMIT) begin
          fail($sformatf("tdest %0d lost %0d entries in the dma reset, more than the FIFO and output register hold",
                         dest, position));
        end
        last_skip[dest] = 0;
        for (int i = 0; i < position; i++) begin
          if (!expected[dest][i].last) begin
            last_skip[dest]++;
          end
        end
        lost_entries += last_skip[dest];
        drop_front(dest, position);
        accept_item(dest, data, last);
        return;
      end

      if (expected[dest].size() == 0) begin
        fail($sformatf("tdest %0d unexpected beat %s", dest, entry_string(data, last)));
        return;
      end
      if (!item_matches(expected[dest][0], data, last)) begin
        fail($sformatf("tdest %0d got %s, expected %s", dest, entry_string(data, last), next_string(dest)));
        // resynchronise on a later match to limit the cascade
        for (int i = 1; i < expected[dest].size() && i < 300; i++) begin
          if (item_matches(expected[dest][i], data, last)) begin
            drop_front(dest, i);
            accept_item(dest, data, last);
            return;
          end
        end
        if (last && expected[dest][0].last) begin
          accept_item(dest, data, last);
        end
        return;
      end
      accept_item(dest, data, last);
    endfunction

    function string next_string(int dest);
      if (expected[dest].size() == 0) begin
        return "nothing";
      end
      return {entry_string(expected[dest][0].data, expected[dest][0].last),
              $sformatf(" rule %0d", expected[dest][0].rule)};
    endfunction

    // reset events
    function void core_reset_begin(bit both);
      for (int d = 0; d < PARTITIONS; d++) begin
        old_count[d] = expected[d].size();
        abort_pending[d] = 1;
        if (both) begin
          dma_skip[d] = 0;
        end
      end
      aborts_allowed = !both;
      last_abort_dest = -1;
      reset_lanes();
    endfunction

    // only a beat presented at the release may still finish
    function void core_reset_end(bit both, bit presented, logic [2:0] presented_dest);
      for (int d = 0; d < PARTITIONS; d++) begin
        int keep;
        keep = (!both && presented && int'(presented_dest) == d) ? 1 : 0;
        if (old_count[d] > keep) begin
          expect_t kept[$];
          for (int i = 0; i < keep; i++) begin
            kept.push_back(expected[d][i]);
          end
          drop_front(d, old_count[d]);
          for (int i = keep - 1; i >= 0; i--) begin
            expected[d].push_front(kept[i]);
          end
          old_count[d] = keep;
        end
        if (both) begin
          abort_pending[d] = 0;
          open[d] = 0;
        end else if (!open[d] && old_count[d] == 0) begin
          abort_pending[d] = 0;
        end
      end
    endfunction

    function void dma_reset_begin(int accepted[LANES]);
      for (int d = 0; d < PARTITIONS; d++) begin
        dma_skip[d] = 1;
        last_skip[d] = 0;
      end
      foreach (accepted[n]) begin
        accepted_at_fall[n] = accepted[n];
      end
    endfunction

    // scans whose drain_done has surely pulsed, and scans that every lane has ended
    function int finished_scans(int accepted[LANES]);
      int count;
      count = 0;
      for (int k = 0; k < scans.size(); k++) begin
        for (int n = 0; n < LANES; n++) begin
          if (k + 1 >= begin_beat[n].size() || accepted[n] <= begin_beat[n][k + 1] + 8) begin
            return count;
          end
        end
        count++;
      end
      return count;
    endfunction

    function int ended_scans(int accepted[LANES]);
      int count;
      count = 0;
      for (int k = 0; k < scans.size(); k++) begin
        for (int n = 0; n < LANES; n++) begin
          if (k >= end_beat[n].size() || end_beat[n][k] < 0 || accepted[n] <= end_beat[n][k]) begin
            return count;
          end
        end
        count++;
      end
      return count;
    endfunction

    // outcome of a dma reset for the pending end beats of one scan
    function void dma_outcome(int serial, int accepted[LANES], int finished, int ended,
                              output logic [1:0] rule, output logic [1:0] resend);
      int index;
      bit received;
      bit match_taken;
      index = serial - epoch_first_serial;
      received = received_entries.exists(serial) && received_entries[serial] > 0;
      rule = RULE_EITHER;
      resend = RESEND_MAY;
      if (index < 0 || index >= scans.size()) begin
        return;
      end
      match_taken = 0;
      for (int n = 0; n < LANES; n++) begin
        if (first_match_beat[n][index] >= 0 && accepted_at_fall[n] > first_match_beat[n][index]) begin
          match_taken = 1;
        end
      end
      if (index < finished - 1) begin
        rule = RULE_DMA;
        resend = RESEND_NEVER;
      end else if (index == finished - 1) begin
        rule = RULE_DMA;
        resend = (index + 1 < ended) ? RESEND_MAY : RESEND_MUST;
      end else if (index < ended) begin
        rule = received ? RULE_DMA : RULE_EITHER;
        resend = (index + 1 < ended) ? RESEND_MAY : RESEND_MUST;
      end else begin
        rule = received ? RULE_DMA : (match_taken ? RULE_EITHER : RULE_COMPLETE);
        resend = RESEND_MUST;
      end
    endfunction

    // a partition stays open, so a later core reset alone still owes its aborted end beat
    function void dma_reset_end(int accepted[LANES]);
      int finished;
      int ended;
      finished = finished_scans(accepted);
      ended = ended_scans(accepted);
      for (int d = 0; d < PARTITIONS; d++) begin
        dma_skip[d] = 2;
        for (int i = 0; i < expected[d].size(); i++) begin
          if (expected[d][i].last) begin
            logic [1:0] rule;
            logic [1:0] resend;
            dma_outcome(int'(expected[d][i].serial), accepted, finished, ended, rule, resend);
            if (expected[d][i].rule == RULE_DMA || rule == RULE_DMA) begin
              expected[d][i].rule = RULE_DMA;
            end else if (expected[d][i].rule == RULE_EITHER || rule == RULE_EITHER) begin
              expected[d][i].rule = RULE_EITHER;
            end
            if (resend > expected[d][i].resend) begin
              expected[d][i].resend = resend;
            end
          end
        end
      end
    endfunction

    // every reset outcome resolved once traffic has drained
    function void settle(string where);
      for (int d = 0; d < PARTITIONS; d++) begin
        if (abort_pending[d]) begin
          if (open[d] && aborts_allowed) begin
            fail($sformatf("%s: tdest %0d had an open entry at the core reset and got no aborted end beat", where, d));
          end
          drop_front(d, old_count[d]);
          old_count[d] = 0;
          abort_pending[d] = 0;
          open[d] = 0;
        end
        if (dma_skip[d] == 2) begin
          while (expected[d].size() > 0) begin
            if (!expected[d][0].last) begin
              lost_entries++;
            end
            void'(expected[d].pop_front());
          end
        end
        dma_skip[d] = 0;
      end
      aborts_allowed = 1;
    endfunction

    // after a dma reset only beats that may be lost can remain
    function bit drained();
      for (int d = 0; d < PARTITIONS; d++) begin
        if (abort_pending[d] && open[d] && aborts_allowed) begin
          return 0;
        end
        foreach (expected[d][i]) begin
          if (dma_skip[d] != 2 || (expected[d][i].last && expected[d][i].resend == RESEND_MUST)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function int pending_beats();
      int total;
      total = 0;
      for (int d = 0; d < PARTITIONS; d++) begin
        total += expected[d].size();
      end
      return total;
    endfunction

  endclass

endpackage
