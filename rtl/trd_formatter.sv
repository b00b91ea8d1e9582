// Record formatter. Each range from the commit tracker is encoded as a short
// record, a long head and tail, or folded into a repeat mark, and the words go
// through a small queue into the record buffer. The buffer is read on its second
// port one cycle after the write and the word is registered onto rec_data. The
// latency of each discontinuity record is measured when its last word leaves.
module trd_formatter
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        range_valid,
  output logic        range_ready,
  input  logic [29:0] range_start,
  input  logic [29:0] range_last,
  input  logic [2:0]  range_reason,
  input  logic        range_first,
  input  logic        range_error_mark,
  input  logic [7:0]  range_stamp,
  input  logic        range_stamp_valid,

  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  logic [7:0]  cycle_count,
  output logic        count_record,
  output logic        latency_valid,
  output logic [7:0]  latency,
  output logic        status_records,
  output logic        formatter_clock_enable
);

  localparam logic [26:0] REPEAT_LIMIT = '1;
  localparam int TRACK_DEPTH = 8;

  // Fold state
  logic        take;
  logic        have_previous_q;
  logic        linked_q;
  logic [29:0] previous_start_q;
  logic [29:0] previous_last_q;
  logic [2:0]  previous_reason_q;
  logic [26:0] repeat_count_q;
  logic [5:0]  quiet_q;
  logic        repeat_pending;

  // Encoding
  logic [29:0] offset;
  logic [29:0] length;
  logic        offset_fits;
  logic        length_fits;
  logic        write_long;
  logic        same_range;
  logic        fold;
  logic        fold_full;
  logic        flush;
  logic [31:0] repeat_word;
  logic [31:0] short_word;
  logic [31:0] head_word;
  logic [31:0] tail_word;
  logic [31:0] error_word;

  assign take = range_valid & range_ready;
  assign repeat_pending = repeat_count_q != '0;

  assign offset = range_start - (previous_last_q + 1'b1);
  assign length = range_last - range_start;
  assign offset_fits = offset[29:14] == '0 || offset[29:14] == '1;
  assign length_fits = length[29:12] == '0;
  assign write_long = range_first || !have_previous_q || !offset_fits || !length_fits;

  assign same_range = linked_q && range_start == previous_start_q && range_last == previous_last_q && range_reason == previous_reason_q;
  assign fold = !range_error_mark && !range_first && same_range && (range_reason == REASON_BRANCH || range_reason == REASON_LOOP) && quiet_q < 6'd32;
  assign fold_full = fold && repeat_count_q == REPEAT_LIMIT - 1'b1;

  assign repeat_word = {WORD_MARK, MARK_REPEAT, repeat_count_q};
  assign short_word = {WORD_SHORT, range_reason, offset[14:0], length[11:0]};
  assign head_word = {WORD_HEAD, range_start};
  assign tail_word = {WORD_TAIL, range_reason, length[26:0]};
  assign error_word = {WORD_MARK, MARK_ERROR, 27'd0};

  // Words of this cycle, in order
  logic [1:0]  new_count;
  logic [31:0] new_words [3];

  always_comb begin
    new_count = '0;
    new_words[0] = repeat_word;
    new_words[1] = repeat_word;
    new_words[2] = repeat_word;
    if (take && fold) begin
      new_count = fold_full ? 2'd1 : 2'd0;
      new_words[0] = {WORD_MARK, MARK_REPEAT, REPEAT_LIMIT};
    end else if (take && range_error_mark) begin
      new_count = repeat_pending ? 2'd2 : 2'd1;
      new_words[0] = repeat_pending ? repeat_word : error_word;
      new_words[1] = error_word;
    end else if (take) begin
      if (repeat_pending) begin
        new_count = write_long ? 2'd3 : 2'd2;
        new_words[1] = write_long ? head_word : short_word;
        new_words[2] = tail_word;
      end else begin
        new_count = write_long ? 2'd2 : 2'd1;
        new_words[0] = write_long ? head_word : short_word;
        new_words[1] = tail_word;
      end
    end else if (flush) begin
      new_count = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous_q <= 1'b0;
      linked_q <= 1'b0;
      repeat_count_q <= '0;
      quiet_q <= '0;
    end else begin
      if (take) begin
        quiet_q <= '0;
      end else if (repeat_pending && quiet_q != 6'd32) begin
        quiet_q <= quiet_q + 1'b1;
      end

      if (take && fold && !fold_full) begin
        repeat_count_q <= repeat_count_q + 1'b1;
      end else if (take || flush) begin
        repeat_count_q <= '0;
      end

      if (take && range_error_mark) begin
        have_previous_q <= 1'b0;
        linked_q <= 1'b0;
      end else if (take && fold) begin
        linked_q <= !fold_full;
      end else if (take) begin
        have_previous_q <= 1'b1;
        linked_q <= 1'b1;
      end else if (flush) begin
        linked_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !range_error_mark && !fold) begin
      previous_start_q <= range_start;
      previous_last_q <= range_last;
      previous_reason_q <= range_reason;
    end
  end

  // Write queue
  // It takes up to three words a cycle (repeat mark, head and tail) and writes
  // one, so it accepts a range only while it holds at most one word.
  logic [31:0] queue_q [3];
  logic [1:0]  queue_count_q;
  logic        queue_pop;
  logic [1:0]  queue_kept;
  logic [9:0]  write_pointer_q;
  logic [9:0]  read_pointer_q;
  logic [9:0]  stored;
  logic        room;

  assign queue_pop = queue_count_q != '0;
  assign queue_kept = queue_count_q - 2'(queue_pop);
  assign stored = write_pointer_q - read_pointer_q;
  assign room = (stored + 10'(queue_count_q)) <= 10'd509;

  assign flush = !take && repeat_pending && quiet_q >= 6'd31 && queue_count_q <= 2'd1 && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      write_pointer_q <= '0;
    end else begin
      queue_count_q <= queue_kept + new_count;
      if (queue_pop) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (queue_pop && i < 2) begin
        queue_q[i] <= queue_q[i+1];
      end
      for (int k = 0; k < 3; k++) begin
        if (k < int'(new_count) && i == int'(queue_kept) + k) begin
          queue_q[i] <= new_words[k];
        end
      end
    end
  end

  // Record buffer
  logic        read_issue;
  logic        read_inflight_q;
  logic [31:0] read_data;
  logic [1:0]  out_count_q;
  logic [31:0] out_q [3];
  logic        out_tracked_q [3];

  record_ram u_record_ram (
    .clk           (clk),
    .write_enable  (queue_pop),
    .write_address (write_pointer_q[8:0]),
    .write_data    (queue_q[0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q[8:0]),
    .read_data     (read_data)
  );

  // The output stage holds three words, so a read is issued from registers
  // alone and a word read under backpressure still has a place.
  assign read_issue = stored != '0 && (2'(out_count_q) + 2'(read_inflight_q)) < 2'd3;

  // Latency tracking
  // Each discontinuity record keeps the index of its last word and an age that
  // counts up from the stamp, saturating at 255.
  logic [3:0] track_push_q;
  logic [3:0] track_issue_q;
  logic [3:0] track_leave_q;
  logic [3:0] track_count;
  logic [9:0] track_index_q [TRACK_DEPTH];
  logic [7:0] track_age_q [TRACK_DEPTH];
  logic       track_push;
  logic [9:0] track_index;
  logic [7:0] start_age;
  logic       issue_tracked;
  logic       leave;
  logic       leave_tracked;
  logic [7:0] since_stamp;

  assign track_push = take && range_stamp_valid && !range_error_mark && !fold;
  assign track_index = write_pointer_q + 10'(queue_count_q) + 10'(new_count) - 1'b1;
  assign since_stamp = cycle_count - range_stamp;

  // A range held back by range_ready keeps ageing from the cycle it was first
  // offered, because its 8-bit stamp would wrap after 256 cycles.
  logic       offered_q;
  logic [7:0] offered_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= range_valid && !range_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (range_valid && !range_ready) begin
      if (!offered_q) begin
        offered_age_q <= since_stamp == 8'hff ? 8'hff : since_stamp + 1'b1;
      end else if (offered_age_q != 8'hff) begin
        offered_age_q <= offered_age_q + 1'b1;
      end
    end
  end

  always_comb begin
    if (offered_q) begin
      start_age = offered_age_q == 8'hff ? 8'hff : offered_age_q + 1'b1;
    end else begin
      start_age = since_stamp == 8'hff ? 8'hff : since_stamp + 1'b1;
    end
  end
  assign issue_tracked = read_issue && track_issue_q != track_push_q && track_index_q[track_issue_q[2:0]] == read_pointer_q;
  assign leave = rec_valid && rec_ready;
  assign leave_tracked = leave && out_tracked_q[0];
  assign track_count = track_push_q - track_leave_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_push_q <= '0;
      track_issue_q <= '0;
      track_leave_q <= '0;
    end else begin
      if (track_push) begin
        track_push_q <= track_push_q + 1'b1;
      end
      if (issue_tracked) begin
        track_issue_q <= track_issue_q + 1'b1;
      end
      if (leave_tracked) begin
        track_leave_q <= track_leave_q + 1'b1;
      end
    end
  end

  logic [TRACK_DEPTH-1:0] track_live;

  always_comb begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      track_live[i] = {1'b0, 3'(i) - track_leave_q[2:0]} < track_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      if (track_push && track_push_q[2:0] == 3'(i)) begin
        track_index_q[i] <= track_index;
        track_age_q[i] <= start_age;
      end else if (track_live[i] && track_age_q[i] != 8'hff) begin
        track_age_q[i] <= track_age_q[i] + 1'b1;
      end
    end
  end

  // Output stage
  logic [1:0] out_kept;

  assign out_kept = out_count_q - 2'(leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_inflight_q <= 1'b0;
      out_count_q <= '0;
      latency_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      read_inflight_q <= read_issue;
      out_count_q <= out_kept + 2'(read_inflight_q);
      latency_valid <= leave_tracked;
    end
  end

  logic issued_tracked_q;

  always_ff @(posedge clk) begin
    issued_tracked_q <= issue_tracked;
    for (int i = 0; i < 3; i++) begin
      if (leave && i < 2) begin
        out_q[i] <= out_q[i+1];
        out_tracked_q[i] <= out_tracked_q[i+1];
      end
      if (read_inflight_q && i == int'(out_kept)) begin
        out_q[i] <= read_data;
        out_tracked_q[i] <= issued_tracked_q;
      end
    end
    if (leave_tracked) begin
      latency <= track_age_q[track_leave_q[2:0]];
    end
  end

  assign rec_data = out_q[0];
  assign rec_valid = out_count_q != '0;
  assign count_record = leave;

  // A range is refused while the queue is busy, the buffer is short of room for
  // three words, or every latency entry is taken.
  assign range_ready = queue_count_q <= 2'd1 && room && track_count != 4'(TRACK_DEPTH);

  assign status_records = queue_count_q != '0 || stored != '0 || read_inflight_q || out_count_q != '0;

  assign formatter_clock_enable = range_valid | status_records | repeat_pending | track_count != '0 | latency_valid;

endmodule
