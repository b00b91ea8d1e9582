// Packet decoder of Flamenco-TRD
//
// The decoder owns the fetch address and keeps two fetch streams in six entries of eight
// predecoded instructions: a sequential queue of four, whose first two entries form the
// decode window, and a target buffer of two that is read ahead for the next branch to take
// effect. A slice beside each bank predecodes what the bank reads, keeps that bank's
// column of targets and registers the predecode, and the read's selects across the banks
// run in the cycle after the read. Each cycle the boundary finder takes one execute packet
// from the window, uses the trace lookahead for its atom, indirect target or loop packet,
// counts delay slots in cycles, and either moves on in memory or switches to the target
// buffer when a branch, or an exception or sync at a location, takes effect. Every packet
// goes out as an event to the loop buffer and the commit tracker.
module trd_decoder
  import trd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trace_restart,

  // fetch request to the image cache
  output logic         fetch_valid,
  output logic [29:0]  fetch_addr,
  output logic [23:0]  fetch_next_line,
  output logic         fetch_need_first,
  output logic         fetch_need_next,
  output logic         fetch_named,

  // compare and read results from the image cache
  input  logic         cache_hit,
  input  logic         read_issued,
  input  logic [7:0]   read_slot_valid,
  input  logic [255:0] bank_data,

  // trace lookahead
  input  logic         la_valid,
  input  logic [3:0]   la_type,
  input  logic [27:0]  la_header,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  la_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         la_atom,
  input  logic         la_atom_last,
  input  logic [7:0]   la_stamp,
  output logic         decoder_la_read,
  output logic         decoder_la_take,
  input  logic         la_next_valid,
  input  logic [3:0]   la_next_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  la_next_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   la_next_stamp,
  input  logic         la_next_vector,
  input  logic [1:0]   la_next_count,
  input  logic         la_next_sync,
  input  logic         la_head_plain,
  input  logic         la_head_settled,
  input  logic         la_head_vector,
  input  logic [1:0]   la_head_count,
  input  logic [29:0]  la_head_target,
  output logic         la_head_read,
  output logic         la_next_read,
  output logic         la_next_take,

  // start of tracking from the commit tracker
  input  logic         redirect_valid,
  input  logic [29:0]  redirect_addr,

  // events to the loop buffer
  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_kind,
  output logic [29:0]  event_addr,
  output logic [3:0]   event_length,
  output logic         event_end,
  output logic [2:0]   event_reason,
  output logic [7:0]   event_stamp,
  output logic         event_stamp_valid,
  output logic [1:0]   event_uses,
  output logic         event_sploop,
  output logic [3:0]   event_loop_length,
  output logic         event_loop_last,
  output logic [15:0]  event_loop_replay,
  input  logic         replay_far,

  // configuration and status
  input  logic         cfg_decode_enable,
  input  logic         cmd_resync,
  input  logic         cmd_invalidate,
  output logic         decoder_tracking,
  output logic         decoder_clock_enable,
  output logic         slice_clock_enable
);

  localparam int ENTRIES = 6;
  localparam int FLIGHT  = 6;

  function automatic logic [2:0] saturated_sum(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // -------------------------------------------------------------------------------------
  // state

  // fetch register
  logic        fetch_target;
  logic        fetch_path;
  logic        fetch_ahead;
  logic [29:0] fetch_addr_q;

  // read stage
  logic        read_valid;
  logic        read_target;
  logic        read_fetch_ahead;
  logic [2:0]  read_entry;
  logic [29:0] read_addr;
  logic [26:0] read_packet_next;
  logic [7:0]  read_slots;
  logic        read_path;

  // Sequential queue and target buffer. The six entries never move: the queue is a list
  // of four entry numbers in order, window first, and the target buffer holds the other
  // two. A switch to the buffer exchanges numbers, not data.
  logic [3:0][2:0] queue_map;
  logic [1:0][2:0] tb_map;
  logic [2:0]  queue_count;
  logic [29:0] queue_addr;
  logic [2:0]  offset;
  logic [29:0] seq_addr;
  logic        seq_partial;

  // target buffer state
  logic        tb_active;
  logic [29:0] tb_target;
  logic [29:0] tb_target_r;
  logic        tb_from_read;
  logic [1:0]  tb_count;
  logic        tb_done;
  logic        tb_partial;
  logic [29:0] tb_seq_addr;
  logic [29:0] tb_seq_addr_r;
  logic        tb_hold;
  logic        tb_guess;
  logic [29:0] tb_branch;
  logic        seq_stop_last;
  logic        seq_open_branch;
  logic        tb_stop_last;
  logic        tb_open_branch;

  // Entries: the small fields in read order. The targets stay in bank order, in the
  // column of each bank's slice below. The slice cycle clears only entries of the target
  // buffer, which the queue's map never names, so every reader through the queue's map
  // takes the valid bits straight from their register.
  logic [ENTRIES-1:0][7:0]       entry_valid;
  logic [ENTRIES-1:0][7:0]       entry_valid_q;
  logic [ENTRIES-1:0][7:0]       entry_p;
  logic [ENTRIES-1:0][7:0]       entry_branch;
  logic [ENTRIES-1:0][7:0]       entry_indirect;
  logic [ENTRIES-1:0][7:0]       entry_pred;
  logic [ENTRIES-1:0][7:0]       entry_nop;
  logic [ENTRIES-1:0][7:0]       entry_sploop;
  logic [ENTRIES-1:0][7:0][3:0]  entry_count;

  // taken branches in flight, oldest first
  logic [2:0]              flight_count;
  logic [FLIGHT-1:0][2:0]  flight_remaining;
  logic [FLIGHT-1:0][29:0] flight_target;
  logic [FLIGHT-1:0]       flight_indirect;
  logic [FLIGHT-1:0][7:0]  flight_stamp;

  // tracking, location and loop
  logic        tracking;
  logic        atom_held;
  logic [1:0]  uses_pending;
  logic        loc_active;
  logic [27:0] loc_left;
  logic        loop_active;
  logic [3:0]  loop_left;
  logic [15:0] loop_replay;
  logic        replace_early;
  logic        event_far;
  logic        replay_hold;

  // -------------------------------------------------------------------------------------
  // predecode of the read beside each bank

  logic [7:0]       bank_p;
  logic [7:0]       bank_direct;
  logic [7:0]       bank_indirect;
  logic [7:0]       bank_pred;
  logic [7:0]       bank_nop;
  logic [7:0]       bank_sploop;
  logic [7:0][3:0]  bank_count;
  logic [7:0][29:0] bank_target;
  logic [7:0]       bank_slot_valid;

  // The direct target is split at bit 22. The SRAM data meets only a 19-bit add of the
  // displacement to the packet's low bits, and its carry and the sign pick the packet's
  // upper bits, plus one or minus one, which are formed from the read stage registers
  // while the banks are still reading.
  logic [7:0] upper_this;
  logic [7:0] upper_this_up;
  logic [7:0] upper_this_down;
  logic [7:0] upper_next;
  logic [7:0] upper_next_up;
  logic [7:0] upper_next_down;

  assign upper_this      = read_addr[29:22];
  assign upper_this_up   = read_addr[29:22] + 8'd1;
  assign upper_this_down = read_addr[29:22] - 8'd1;
  assign upper_next      = read_packet_next[26:19];
  assign upper_next_up   = read_packet_next[26:19] + 8'd1;
  assign upper_next_down = read_packet_next[26:19] - 8'd1;

  // banks below the start slot read the next fetch packet, and the one below it the last slot
  logic [7:0] read_this_packet;
  logic [7:0] read_last;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_this_packet[k] = 3'(k) >= read_addr[2:0];
      read_last[k]        = 3'(k) == read_addr[2:0] - 3'd1;
    end
  end

  // Bank slice k stands beside bank k. It predecodes the bank's instruction, adds its
  // direct target and holds column k of the six entries' targets. A target leaves the
  // column on a one-hot select of its own, and the columns meet in an OR.
  logic [ENTRIES-1:0]        entry_write;
  logic [7:0][ENTRIES-1:0]   target_select;
  logic [7:0][29:0]          column_target;

  // the slice registers, and the read's targets in the slice cycle
  logic [7:0]       slice_p;
  logic [7:0]       slice_direct;
  logic [7:0]       slice_indirect;
  logic [7:0]       slice_pred;
  logic [7:0]       slice_long_nop;
  logic [7:0]       slice_slot_valid;
  logic [7:0][29:0] slice_target;
  logic [2:0]       slice_entry;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [18:0] lower;
    logic [19:0] lower_sum;
    logic [7:0]  upper;

    assign word      = bank_data[32 * k +: 32];
    assign lower     = read_this_packet[k] ? read_addr[21:3] : read_packet_next[18:0];
    assign lower_sum = {1'b0, lower} + {1'b0, word[28:10]};

    always_comb begin
      if (word[28] == lower_sum[19]) begin
        upper = read_this_packet[k] ? upper_this : upper_next;
      end else if (lower_sum[19]) begin
        upper = read_this_packet[k] ? upper_this_up : upper_next_up;
      end else begin
        upper = read_this_packet[k] ? upper_this_down : upper_next_down;
      end
    end

    assign bank_p[k]          = word[0];
    assign bank_direct[k]     = word[4:1] == OP_BRANCH_DIRECT;
    assign bank_indirect[k]   = word[4:1] == OP_BRANCH_INDIRECT;
    assign bank_nop[k]        = word[4:1] == OP_NOP;
    assign bank_sploop[k]     = word[4:1] == OP_SPLOOP;
    assign bank_pred[k]       = word[31:29] != 3'd0;
    assign bank_count[k]      = word[16:13];
    assign bank_target[k]     = {upper, lower_sum[18:0], word[9:7]};
    assign bank_slot_valid[k] = read_slots[3'(k) - read_addr[2:0]];

    // column k of the entries' targets
    logic [ENTRIES-1:0][29:0] target;
    logic [29:0]              selected;

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_write[e] && bank_slot_valid[k]) begin
          target[e] <= bank_target[k];
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        selected = selected | (target_select[k][e] ? target[e] : 30'd0);
      end
    end

    assign column_target[k] = selected;

    // Slice read register. It takes the predecode at the end of the read cycle, so that
    // only the predecoder and the target adder stand between the SRAM and a register.
    // The direct target it needs in the slice cycle is the one just written to the
    // column, and a register of the slice takes the same value beside the column. The
    // slice cycle reads a target only for a valid slot of a read that was not dropped,
    // and the column's entry holds exactly that value then.
    logic        p_q;
    logic        direct_q;
    logic        indirect_q;
    logic        pred_q;
    logic        long_nop_q;
    logic        slot_valid_q;
    logic [29:0] target_q;

    always_ff @(posedge clk) begin
      p_q          <= bank_p[k];
      direct_q     <= bank_direct[k];
      indirect_q   <= bank_indirect[k];
      pred_q       <= bank_pred[k];
      long_nop_q   <= bank_nop[k] && (bank_count[k] >= 4'd5);
      slot_valid_q <= bank_slot_valid[k];
      target_q     <= bank_target[k];
    end

    assign slice_p[k]          = p_q;
    assign slice_direct[k]     = direct_q;
    assign slice_indirect[k]   = indirect_q;
    assign slice_pred[k]       = pred_q;
    assign slice_long_nop[k]   = long_nop_q;
    assign slice_slot_valid[k] = slot_valid_q;
    assign slice_target[k]     = target_q;
  end

  // read order
  logic [7:0]      read_p;
  logic [7:0]      read_branch;
  logic [7:0]      read_indirect;
  logic [7:0]      read_pred;
  logic [7:0]      read_nop;
  logic [7:0]      read_sploop;
  logic [7:0][3:0] read_count;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] bank;
      bank             = read_addr[2:0] + 3'(j);
      read_p[j]        = bank_p[bank];
      read_branch[j]   = bank_direct[bank] || bank_indirect[bank];
      read_indirect[j] = bank_indirect[bank];
      read_pred[j]     = bank_pred[bank];
      read_nop[j]      = bank_nop[bank];
      read_sploop[j]   = bank_sploop[bank];
      read_count[j]    = bank_count[bank];
    end
  end

  // -------------------------------------------------------------------------------------
  // slice cycle: the read's cross-bank selects

  // What the selects read in the read cycle, besides the slice registers
  logic        slice_valid;
  logic [2:0]  slice_start;
  logic [26:0] slice_packet;
  logic [26:0] slice_packet_next;
  logic        slice_starts_packet;
  logic        slice_open_init;
  logic        slice_partial;
  logic        slice_taken_next;
  logic        slice_indirect_next;
  logic [29:0] slice_payload;
  logic [7:0]  slice_this_packet;
  logic [7:0]  slice_last;

  // Bank m comes ahead of bank k in the read when it is nearer the start slot. That
  // depends on the start slot alone, so the read cycle forms the masks and the slice
  // cycle takes them from a register, away from the start slot's fan-out.
  logic [7:0][7:0] read_ahead;
  logic [7:0][7:0] ahead_mask;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 8; m++) begin
        read_ahead[k][m] = (3'(m) - read_addr[2:0]) < (3'(k) - read_addr[2:0]);
      end
    end
  end

  // The packet open at the start of a sequential read holds no branch yet when the last
  // read ended with a packet end or had no branch after its last one.
  logic read_starts_packet;

  assign read_starts_packet = read_path
                              || (read_target ? (tb_stop_last || !tb_open_branch)
                                              : (seq_stop_last || !seq_open_branch));

  // An unconditional indirect branch takes its target from the indirect packet at the
  // lookahead, and a predicated direct branch counts as taken when the next atom there is
  // a 1. Both are guesses, checked against the branches in flight when the branch is
  // decoded. A branch in the decode window that still needs the trace owns that packet,
  // so the read's branch then makes no guess.
  logic la_indirect_next;
  logic la_taken_next;
  logic trace_ahead;

  assign la_indirect_next = la_valid && (la_type == PKT_INDIRECT) && !trace_ahead;
  assign la_taken_next    = la_valid && (la_type == PKT_ATOMS) && la_atom && !trace_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid         <= 1'b0;
      slice_start         <= '0;
      slice_entry         <= '0;
      slice_packet        <= '0;
      slice_starts_packet <= 1'b0;
      slice_open_init     <= 1'b0;
      slice_partial       <= 1'b0;
      slice_taken_next    <= 1'b0;
      slice_indirect_next <= 1'b0;
      slice_payload       <= '0;
      slice_this_packet   <= 8'hff;
      slice_last          <= 8'h80;
      for (int k = 0; k < 8; k++) begin
        for (int m = 0; m < 8; m++) begin
          ahead_mask[k][m] <= m < k;
        end
      end
    end else begin
      slice_valid         <= read_valid;
      slice_start         <= read_addr[2:0];
      slice_entry         <= read_entry;
      slice_packet        <= read_addr[29:3];
      slice_starts_packet <= read_starts_packet;
      slice_open_init     <= read_target ? (!read_path && tb_open_branch) : seq_open_branch;
      slice_partial       <= read_slots != 8'hff;
      slice_taken_next    <= la_taken_next;
      slice_indirect_next <= la_indirect_next;
      slice_payload       <= la_payload[31:2];
      slice_this_packet   <= read_this_packet;
      slice_last          <= read_last;
      ahead_mask          <= read_ahead;
    end
  end

  assign slice_packet_next = slice_packet + 27'd1;

  // Early target: the first branch of a read, when it is the first branch of its packet
  // and looks taken, is recorded in the target buffer. When the read holds a NOP of five
  // or more cycles (B X; NOP 5), the target goes to the tag compare in the slice cycle;
  // otherwise its read waits for the scheduling below. The scan runs in bank order on
  // the slice registers.
  logic [7:0]      early_select;
  logic [7:0]      long_nop;
  logic [7:0]      slice_stop;
  logic            early_found;
  logic            early_now;
  logic            early_last;
  logic [29:0]     early_target;
  logic [29:0]     early_address;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      long_nop[k]   = slice_long_nop[k] && slice_slot_valid[k];
      slice_stop[k] = !slice_p[k] && slice_slot_valid[k];
    end
  end

  // The read's first branch is selected whatever its outcome, so that a direct target
  // whose atom is not known yet can wait beside the buffer.
  logic [7:0]  first_select;
  logic [29:0] early_direct;
  logic        first_direct;
  logic        first_now;

  always_comb begin
    early_direct  = '0;
    early_now     = 1'b0;
    early_address = '0;
    for (int k = 0; k < 8; k++) begin
      logic [7:0]  blocked;
      logic        usable;
      logic [29:0] address;
      blocked = ~slice_slot_valid | slice_direct | slice_indirect;
      usable  = (slice_direct[k] && (!slice_pred[k] || slice_taken_next))
                || (slice_indirect[k] && !slice_pred[k] && slice_indirect_next);
      first_select[k] = (slice_direct[k] || slice_indirect[k]) && slice_slot_valid[k]
                        && ((ahead_mask[k] & blocked) == 8'd0)
                        && (slice_starts_packet || ((ahead_mask[k] & slice_stop) != 8'd0));
      early_select[k] = first_select[k] && usable;
      early_direct = early_direct | ((first_select[k] && slice_direct[k]) ? slice_target[k] : 30'd0);
      // the branch's own address, from the packet that bank k read
      address      = {(slice_this_packet[k] ? slice_packet : slice_packet_next), 3'(k)};
      early_address = early_address | (first_select[k] ? address : 30'd0);
      early_now    = early_now || (early_select[k] && (long_nop != 8'd0));
    end
  end

  // an indirect branch's target is at the lookahead, so it needs no select per bank
  always_comb begin
    if ((first_select & slice_indirect) != 8'd0) begin
      early_target = slice_payload;
    end else begin
      early_target = early_direct;
    end
  end

  assign early_found  = |early_select;
  assign early_last   = |(early_select & slice_last);
  assign first_direct = |(first_select & slice_direct);
  assign first_now    = (first_select != 8'd0) && (long_nop != 8'd0);

  // Only a read's first branch takes the early-target path, so the target of its second
  // branch, when that is a direct one, is kept in a register of its own with the entry
  // and bank it landed in.
  logic [7:0]  slice_jump;
  logic [7:0]  first_jump;
  logic [7:0]  second_jump;
  logic        second_seen;
  logic [29:0] second_read_target;
  logic [2:0]  second_read_bank;

  always_comb begin
    second_read_target = '0;
    second_read_bank   = '0;
    for (int k = 0; k < 8; k++) begin
      slice_jump[k] = (slice_direct[k] || slice_indirect[k]) && slice_slot_valid[k];
    end
    for (int k = 0; k < 8; k++) begin
      first_jump[k] = slice_jump[k] && ((ahead_mask[k] & slice_jump) == 8'd0);
    end
    for (int k = 0; k < 8; k++) begin
      second_jump[k] = slice_jump[k] && slice_direct[k] && ((ahead_mask[k] & slice_jump) != 8'd0)
                       && ((ahead_mask[k] & slice_jump & ~first_jump) == 8'd0);
      second_read_target = second_read_target | (second_jump[k] ? slice_target[k] : 30'd0);
      second_read_bank   = second_read_bank | (second_jump[k] ? 3'(k) : 3'd0);
    end
  end

  assign second_seen = |second_jump;

  // what the read leaves open for the next read of its stream
  logic slice_open;
  logic slice_stop_last;

  always_comb begin
    slice_open = slice_open_init;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] bank;
      bank = slice_start + 3'(j);
      if (slice_stop[bank]) begin
        slice_open = 1'b0;
      end else if (slice_direct[bank] || slice_indirect[bank]) begin
        slice_open = 1'b1;
      end
    end
    slice_open = slice_open || slice_partial;
  end

  assign slice_stop_last = slice_stop[slice_start + 3'd7];

  // -------------------------------------------------------------------------------------
  // decode window and boundary finder

  logic [15:0] window_valid;
  logic [15:0] window_p;
  logic [15:0] window_branch;
  logic [15:0] window_indirect;
  logic [15:0] window_pred;
  logic [15:0] window_nop;
  logic [15:0] window_sploop;
  logic [15:0][3:0] window_count;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [2:0] entry;
      entry              = (j < 8) ? queue_map[0] : queue_map[1];
      window_valid[j]    = entry_valid_q[entry][j % 8];
      window_p[j]        = entry_p[entry][j % 8];
      window_branch[j]   = entry_branch[entry][j % 8];
      window_indirect[j] = entry_indirect[entry][j % 8];
      window_pred[j]     = entry_pred[entry][j % 8];
      window_nop[j]      = entry_nop[entry][j % 8];
      window_sploop[j]   = entry_sploop[entry][j % 8];
      window_count[j]    = entry_count[entry][j % 8];
    end
  end

  logic [7:0]      ep_valid;
  logic [7:0]      ep_p;
  logic [7:0]      ep_branch_slot;
  logic [7:0]      ep_indirect_slot;
  logic [7:0]      ep_pred_slot;
  logic [7:0]      ep_nop_slot;
  logic [7:0]      ep_sploop_slot;
  logic [7:0][3:0] ep_count_slot;
  logic [7:0]      ep_stop;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] j;
      j                   = {1'b0, offset} + 4'(i);
      ep_valid[i]         = window_valid[j];
      ep_p[i]             = window_p[j];
      ep_branch_slot[i]   = window_branch[j];
      ep_indirect_slot[i] = window_indirect[j];
      ep_pred_slot[i]     = window_pred[j];
      ep_nop_slot[i]      = window_nop[j];
      ep_sploop_slot[i]   = window_sploop[j];
      ep_count_slot[i]    = window_count[j];
      ep_stop[i]          = !ep_valid[i] || !ep_p[i] || (i == 7);
    end
  end

  // The boundary loop: offset, window, first stop, new offset. It closes in one cycle.
  // The packet's slots, its first branch and its first NOP are prefix masks, so that the
  // decisions below need no encoder and no second multiplexer.
  logic [2:0] ep_last;
  logic       ep_found;
  logic [3:0] ep_length;
  logic [7:0] ep_inside;
  logic [7:0] first_branch;
  logic [7:0] first_nop;
  logic [3:0] offset_sum;

  always_comb begin
    logic in_packet;
    logic before_branch;
    logic before_nop;
    in_packet = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ep_inside[i] = in_packet;
      in_packet    = in_packet && !ep_stop[i];
    end
    before_branch = 1'b0;
    before_nop    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_branch[i] = ep_branch_slot[i] && ep_inside[i] && !before_branch;
      first_nop[i]    = ep_nop_slot[i] && ep_inside[i] && !before_nop;
      before_branch   = before_branch || (ep_branch_slot[i] && ep_inside[i]);
      before_nop      = before_nop || (ep_nop_slot[i] && ep_inside[i]);
    end
  end

  always_comb begin
    ep_last = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (ep_stop[i]) begin
        ep_last = 3'(i);
      end
    end
  end

  assign ep_found   = |(ep_inside & ep_stop & ep_valid);
  assign ep_length  = {1'b0, ep_last} + 4'd1;
  assign offset_sum = {1'b0, offset} + ep_length;

  // packet contents
  logic        has_branch;
  logic        has_nop;
  logic        ep_sploop;
  logic [3:0]  ep_cycles;
  logic        branch_pred;
  logic        branch_indirect;
  logic [29:0] branch_direct_target;
  logic [29:0] ep_addr;

  always_comb begin
    ep_cycles = '0;
    for (int i = 0; i < 8; i++) begin
      ep_cycles = ep_cycles | (first_nop[i] ? ep_count_slot[i] : 4'd0);
    end
    // a NOP count of 0, or no NOP, is one cycle
    if (ep_cycles == 4'd0) begin
      ep_cycles = 4'd1;
    end
  end

  assign has_branch      = |first_branch;
  assign has_nop         = |first_nop;
  assign ep_sploop       = |(ep_sploop_slot & ep_inside);
  assign branch_pred     = |(first_branch & ep_pred_slot);
  assign branch_indirect = |(first_branch & ep_indirect_slot);
  assign ep_addr         = queue_addr + {27'd0, offset};

  // Each slot's NOP count is compared with the oldest branch's cycles beside the boundary
  // search, and the first NOP of the packet picks the answer.
  logic [7:0] nop_reaches;
  logic [7:0] nop_six;
  logic       cycles_reach;
  logic       cycles_six;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nop_reaches[i] = ({1'b0, flight_remaining[0]} <= ep_count_slot[i]) || (flight_remaining[0] <= 3'd1);
      nop_six[i]     = ep_count_slot[i] >= 4'd6;
    end
  end

  assign cycles_reach = has_nop ? |(first_nop & nop_reaches) : (flight_remaining[0] <= 3'd1);
  assign cycles_six   = |(first_nop & nop_six);

  // Direct target of the packet's first branch. The packet's eight slots lie in eight
  // different banks, so each column's entry follows from the offset and the queue's
  // registers alone and is selected while the boundary is still being found. The first
  // branch's mask then picks one column, and without a branch the packet's first slot
  // picks it.
  logic [7:0] branch_slot;
  logic [7:0] branch_bank;

  assign branch_slot = {first_branch[7:1], first_branch[0] || !has_branch};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] position;
      logic [2:0] entry;
      position = 3'(k) - queue_addr[2:0];
      entry    = (position >= offset) ? queue_map[0] : queue_map[1];
      for (int e = 0; e < ENTRIES; e++) begin
        target_select[k][e] = entry == 3'(e);
      end
      branch_bank[k] = branch_slot[position - offset];
    end
  end

  always_comb begin
    branch_direct_target = '0;
    for (int k = 0; k < 8; k++) begin
      branch_direct_target = branch_direct_target | (branch_bank[k] ? column_target[k] : 30'd0);
    end
  end

  // -------------------------------------------------------------------------------------
  // trace packets needed by this packet

  logic [4:0]  atom_total;
  logic        la_atoms_ok;
  logic        la_indirect_ok;
  logic        la_loop_ok;
  logic        la_location;
  logic        la_replace;
  logic [3:0]  loop_body;
  logic [11:0] loop_iterations;
  logic [11:0] loop_exit;
  logic [11:0] loop_runs;

  assign atom_total      = la_header[27:23];
  assign la_atoms_ok     = la_type == PKT_ATOMS;
  assign la_indirect_ok  = la_type == PKT_INDIRECT;
  assign loop_body       = la_header[27:24];
  assign loop_iterations = la_header[23:12];
  assign loop_exit       = la_header[11:0];
  assign la_loop_ok      = (la_type == PKT_LOOP) && (la_payload[31:2] == ep_addr);
  assign la_location     = la_type == PKT_LOCATION;
  assign la_replace      = (la_type == PKT_EXCEPTION) || (la_type == PKT_SYNC);

  // A packet that no event can use is found at the first packet decoded after it shows.
  logic la_unusable;

  always_comb begin
    case (la_type)
      PKT_ATOMS:     la_unusable = (atom_total == 5'd0) || (atom_total > 5'd23);
      PKT_INDIRECT:  la_unusable = 1'b0;
      PKT_LOOP:      la_unusable = (loop_body == 4'd0) || (loop_body > 4'd14)
                                   || (loop_iterations == 12'd0);
      PKT_LOCATION:  la_unusable = la_header == 28'd0;
      PKT_EXCEPTION: la_unusable = !loc_active;
      PKT_SYNC:      la_unusable = !loc_active;
      default:       la_unusable = 1'b1;
    endcase
  end
  assign loop_runs       = ((loop_exit != 12'd0) && (loop_exit < loop_iterations)) ? loop_exit
                                                                                   : loop_iterations;

  // A predicated indirect branch whose atom ends its packet finds its target behind it
  // and takes both in one cycle. The target and its stamp then come from the second
  // packet whenever the lookahead holds atoms.
  logic        indirect_behind;
  logic [29:0] la_target;
  logic [7:0]  la_target_stamp;

  assign indirect_behind = la_next_valid && (la_next_type == PKT_INDIRECT);
  assign la_target       = la_atoms_ok ? la_next_payload[31:2] : la_payload[31:2];
  assign la_target_stamp = la_atoms_ok ? la_next_stamp : la_stamp;

  // decode decision
  logic stop_now;
  logic active;
  logic at_named;
  logic need_atom;
  logic need_indirect;
  logic go_replace;
  logic replace_behind;
  logic next_replace;
  logic go_location;
  logic go_hold_atom;
  logic go_packet;
  logic go_pair;
  logic go_error;
  logic go_skip;
  logic take_packet;
  logic branch_taken;

  // A long replay holds the decoder from the cycle its last body packet goes out, so that
  // no trace packet is read more than four decode cycles before its use.
  assign replay_hold = replay_far || (event_valid && event_far);

  assign stop_now = trace_restart || cmd_resync;
  assign active   = tracking && cfg_decode_enable && !(event_valid && !event_ready)
                    && !redirect_valid && !stop_now && !cmd_invalidate && la_valid && !replay_hold;
  assign at_named = loc_active && (loc_left == 28'd0);

  // A SPLOOP packet takes the loop packet; its own branch is followed only when it needs
  // no trace packet, since code may not branch so close to a loop.
  assign need_atom     = has_branch && branch_pred && !atom_held && !ep_sploop;
  assign need_indirect = has_branch && branch_indirect && !ep_sploop
                         && (!branch_pred || atom_held);

  assign next_replace = la_next_valid && ((la_next_type == PKT_EXCEPTION) || (la_next_type == PKT_SYNC));

  // Behind a predicated indirect branch that takes its atom and target together, the
  // packet that follows stands at the FIFO head.
  logic head_one;
  logic pair_open;

  assign head_one  = la_head_vector && (la_head_count == 2'd1);
  assign pair_open = !la_head_settled && !head_one;

  // A packet that uses up the trace packet at the lookahead waits while the packet behind
  // it is unknown and a branch is in flight or its own branch is taken. A location of 1
  // there would name the next packet, and no switch may go ahead of it. The wait takes
  // registers only, to stay off the delay-slot compare.
  always_comb begin
    go_replace   = 1'b0;
    replace_behind = 1'b0;
    go_location  = 1'b0;
    go_hold_atom = 1'b0;
    go_packet    = 1'b0;
    go_pair      = 1'b0;
    go_error     = 1'b0;
    go_skip      = 1'b0;
    take_packet  = 1'b0;
    branch_taken = 1'b0;
    if (active) begin
      if (replace_early) begin
        // The exception or sync at the lookahead was used by the switch before, and
        // the packet at the vector goes with it when it needs no trace packet and no
        // location can follow.
        go_skip = 1'b1;
        if (ep_found && !ep_sploop && !need_atom && !need_indirect && !la_next_valid
            && la_head_plain) begin
          go_packet    = 1'b1;
          branch_taken = has_branch && !branch_pred;
        end
      end else if (at_named) begin
        go_replace = la_replace;
        go_error   = !la_replace;
      end else if (la_unusable) begin
        go_error = 1'b1;
      end else if (la_location && !loc_active && (la_header == 28'd1) && next_replace) begin
        // A location of 1 with its exception or sync behind it replaces the next packet
        // now, taking both packets.
        go_replace     = 1'b1;
        replace_behind = 1'b1;
      end else if (la_location && !loc_active) begin
        // A location of 2 or more is taken together with a packet that needs no trace
        // packet, which is its first packet counted. A location of 2 goes alone while the
        // packet behind it is not parsed, because a branch switching at that packet would
        // land on the named one.
        go_location = queue_count != 3'd0;
        if ((la_header >= 28'd2) && ((la_header != 28'd2) || la_next_valid) && ep_found && !ep_sploop
            && !need_atom && !need_indirect && !(loop_active && (loop_left == 4'd1))) begin
          go_packet    = 1'b1;
          branch_taken = has_branch && !branch_pred;
        end
      end else if (ep_found) begin
        if (ep_sploop) begin
          go_packet    = la_loop_ok;
          go_error     = !la_loop_ok;
          take_packet  = 1'b1;
          branch_taken = has_branch && !branch_indirect && !branch_pred;
        end else if (need_atom) begin
          if (!la_atoms_ok) begin
            go_error = 1'b1;
          end else if (branch_indirect && la_atom && la_atom_last && indirect_behind) begin
            go_packet    = !pair_open;
            go_pair      = go_packet;
            take_packet  = 1'b1;
            branch_taken = 1'b1;
          end else if (branch_indirect && la_atom) begin
            go_hold_atom = 1'b1;
          end else begin
            go_packet    = !(la_atom_last && !la_next_valid && (la_atom || (flight_count != 3'd0)));
            take_packet  = 1'b1;
            branch_taken = la_atom;
          end
        end else if (need_indirect) begin
          go_packet    = la_indirect_ok && la_next_valid;
          go_error     = !la_indirect_ok;
          take_packet  = 1'b1;
          branch_taken = 1'b1;
        end else begin
          go_packet    = 1'b1;
          branch_taken = has_branch && !branch_pred;
        end
      end
    end
  end

  logic [29:0] branch_target;

  assign branch_target = branch_indirect ? la_target : branch_direct_target;

  // The packet before the one a location names switches to the vector like a branch that
  // takes effect, and every branch in flight is dropped. With a location of 2 that packet
  // is the one taken with the location, and the exception or sync behind it goes too.
  logic        loc_switch;
  logic        loc_pair;
  logic        one_behind;
  logic        loc_one;

  assign loc_pair   = go_location && go_packet && (la_header == 28'd2) && next_replace;
  assign loc_switch = (go_packet && loc_active && (loc_left == 28'd1) && la_replace) || loc_pair
                      || loc_one;

  // A location of 1 behind a loop packet names the body's first packet, so the SPLOOP
  // packet switches to the vector that the location shows. It takes the location, and
  // the exception or sync behind it is taken in the next cycle.
  assign one_behind = la_valid && (la_type == PKT_LOOP) && la_next_valid && la_next_vector
                      && (la_next_type == PKT_LOCATION) && (la_next_count == 2'd1)
                      && !loc_active && (uses_pending == 2'd0);
  assign loc_one    = go_packet && ep_sploop && one_behind;

  // The exception or sync that takes effect now, at the lookahead or behind it. The choice
  // comes from registers, since only a location of 1 or 2 at the lookahead can use the
  // packet behind.
  logic        vector_next;
  logic [29:0] vector_addr;
  logic        vector_sync;
  logic [7:0]  vector_stamp;

  assign vector_next  = (la_location && !loc_active && next_replace && (la_header[27:2] == 26'd0))
                        || one_behind;
  assign vector_addr  = vector_next ? la_next_payload[31:2] : la_payload[31:2];
  assign vector_sync  = vector_next ? ((la_next_type == PKT_SYNC) || (one_behind && la_next_sync))
                                    : (la_type == PKT_SYNC);
  assign vector_stamp = vector_next ? la_next_stamp : la_stamp;

  // A packet that uses up the trace packet in front of a location of 1 does not switch,
  // since the location names the next packet and drops every branch in flight.
  logic        named_next;

  assign named_next = (take_packet && (!la_atoms_ok || la_atom_last) && la_next_valid
                       && (la_next_type == PKT_LOCATION) && (la_next_count == 2'd1))
                      || (go_pair && head_one);

  // delay slots in cycles
  logic        flight_switch;
  logic        own_switch;
  logic        go_switch;
  logic [29:0] switch_target;
  logic        switch_indirect;
  logic [7:0]  switch_stamp;
  logic [2:0]  elapsed;

  assign flight_switch   = go_packet && !loc_switch && !named_next && (flight_count != 3'd0) && cycles_reach;
  assign own_switch      = go_packet && !loc_switch && !named_next && (flight_count == 3'd0) && branch_taken
                           && cycles_six;
  assign go_switch       = flight_switch || own_switch || loc_switch;
  assign switch_target   = loc_switch ? vector_addr
                         : flight_switch ? flight_target[0] : branch_target;
  assign switch_indirect = flight_switch ? flight_indirect[0] : branch_indirect;
  assign switch_stamp    = flight_switch ? flight_stamp[0] : loc_switch ? vector_stamp : la_target_stamp;

  always_comb begin
    if (flight_switch) begin
      elapsed = flight_remaining[0];
    end else if (ep_cycles >= 4'd6) begin
      elapsed = 3'd6;
    end else begin
      elapsed = ep_cycles[2:0];
    end
  end

  // loop body
  logic loop_end;
  logic [15:0] replay_count;
  logic [27:0] loc_after;

  assign loop_end  = go_packet && loop_active && (loop_left == 4'd1);
  assign loc_after = loc_left - 28'd1;

  // A location that falls inside the replayed iterations cuts the replay short.
  always_comb begin
    replay_count = loop_replay;
    if (loc_active && ({12'd0, loop_replay} > loc_after)) begin
      replay_count = loc_after[15:0];
    end
  end

  // -------------------------------------------------------------------------------------
  // fetch streams

  logic read_full_now;
  logic fetch_is_tb;
  logic fetch_is_seq;

  assign read_full_now = &read_slot_valid;
  assign fetch_is_tb   = fetch_valid && fetch_target && !fetch_ahead;
  assign fetch_is_seq  = fetch_valid && !fetch_target;

  // target buffer after this cycle's read
  logic        tb_issue;
  logic [1:0]  tb_count_after;
  logic        tb_done_after;
  logic        tb_partial_after;
  logic [29:0] tb_seq_addr_after;

  assign tb_issue          = fetch_is_tb && read_issued;
  assign tb_count_after    = tb_count + {1'b0, tb_issue};
  assign tb_done_after     = tb_done || (fetch_is_tb && !cache_hit)
                             || (tb_issue && (!read_full_now || (tb_count == 2'd1)));
  assign tb_partial_after  = tb_partial || (tb_issue && !read_full_now);
  assign tb_seq_addr_after = (tb_issue && read_full_now) ? tb_seq_addr + 30'd8 : tb_seq_addr;

  // sequential queue after this cycle's read and decode
  logic        seq_issue;
  logic        seq_new;
  logic [29:0] seq_addr_after;
  logic        seq_partial_after;
  logic        pop;
  logic [2:0]  count_after;
  logic [1:0]  seq_slot;
  logic [2:0]  seq_entry;

  // A re-read of the partial entry merges into it, slot by slot.
  logic seq_full_now;

  assign seq_issue         = fetch_is_seq && read_issued;
  assign seq_new           = seq_issue && !seq_partial;
  assign seq_full_now      = &(read_slot_valid | (seq_partial ? entry_valid_q[seq_entry] : 8'd0));
  assign seq_addr_after    = (seq_issue && seq_full_now) ? seq_addr + 30'd8 : seq_addr;
  assign seq_partial_after = seq_issue ? !seq_full_now : seq_partial;
  assign pop               = go_packet && !go_switch && offset_sum[3];
  assign count_after       = queue_count + {2'd0, seq_new} - {2'd0, pop};
  assign seq_slot          = seq_partial ? 2'(queue_count) - 2'd1 : 2'(queue_count);
  assign seq_entry         = queue_map[seq_slot];

  // switch to the target buffer, or restart the queue
  logic        replace_hit;
  logic        switch_hit;
  logic        restart;
  logic [29:0] restart_addr;
  logic        tb_flush;
  logic        realign;

  // A branch whose target is still in the queue (a packet that branches to itself or a
  // short loop) switches inside the queue and needs no read.
  logic [29:0] queue_distance;
  logic        switch_queue;

  // When the target buffer has read the same target, the switch takes the buffer, whose
  // stream runs further ahead.
  logic tb_has_flight;

  assign tb_has_flight  = tb_active && tb_done && (tb_count != 2'd0) && (tb_target == flight_target[0]);
  assign queue_distance = flight_target[0] - queue_addr;
  assign switch_queue   = flight_switch && (queue_distance < {24'd0, queue_count, 3'd0})
                          && !loc_switch && !tb_has_flight;

  assign replace_hit = go_replace && tb_active && (tb_target == vector_addr);
  assign switch_hit  = (go_switch && !switch_queue && tb_active && (tb_target == switch_target))
                       || replace_hit;
  assign realign     = pop && (count_after == 3'd0) && !stop_now;

  always_comb begin
    restart      = 1'b0;
    restart_addr = queue_addr + {26'd0, offset_sum};
    tb_flush     = 1'b0;
    if (redirect_valid && !stop_now) begin
      restart      = 1'b1;
      restart_addr = redirect_addr;
      tb_flush     = 1'b1;
    end else if (go_replace && !replace_hit) begin
      restart      = 1'b1;
      restart_addr = vector_addr;
      tb_flush     = 1'b1;
    end else if (go_switch && !switch_hit && !switch_queue) begin
      restart      = 1'b1;
      restart_addr = switch_target;
      tb_flush     = 1'b1;
    end else if (realign) begin
      restart      = 1'b1;
    end
  end

  // An invalidate drops only the target buffer, which may have read ahead from a line
  // that is now replaced. The queue keeps what it holds, and later reads request again.
  logic stop_all;
  logic queue_flush;
  logic tb_kill;

  assign stop_all    = stop_now || go_error || !(tracking || redirect_valid);
  assign queue_flush = stop_all || restart || switch_hit;
  assign tb_kill     = stop_all || (restart && tb_flush) || cmd_invalidate;

  // stall on missing instructions: mark the sequential read that brings them as needed
  logic       stalled;
  logic [3:0] stall_linear;
  logic [1:0] stall_slot;
  logic [5:0] stall_base;
  logic       stall_need;
  logic       stall_next_line;

  assign stalled         = tracking && !ep_found && !at_named;
  assign stall_linear    = {1'b0, offset} + {1'b0, ep_last};
  assign stall_slot      = {1'b0, stall_linear[3]};
  assign stall_base      = queue_addr[5:0] + {2'd0, stall_linear[3], 3'd0};
  assign stall_next_line = ({1'b0, stall_base} + {4'd0, stall_linear[2:0]}) > 7'd63;
  assign stall_need      = stalled && (stall_slot == seq_slot)
                           && !(read_valid && !read_target && (read_entry == queue_map[stall_slot]))
                           && !seq_new;

  // Cycles of the queued packets from the decoder on, or from a recorded branch that the
  // decoder has not reached yet, which has six cycles to its effect.
  logic [29:0] branch_distance;
  logic        branch_queued;
  logic [4:0]  cycles_start;
  logic [3:0]  cycles_bound;
  logic        reach_limited;
  logic        reach_from_branch;
  logic        tb_stale;
  logic        tb_dead;

  assign branch_distance = tb_branch - queue_addr;
  assign branch_queued   = (branch_distance < 30'd32) && (branch_distance[4:0] >= {2'd0, offset});
  assign cycles_start    = (flight_count != 3'd0) ? {2'd0, offset} : branch_distance[4:0];
  assign cycles_bound    = (flight_count != 3'd0) ? {1'b0, flight_remaining[0]} : 4'd6;
  assign reach_from_branch = (flight_count == 3'd0) && tb_active && tb_hold && branch_queued;
  assign reach_limited   = (flight_count != 3'd0) || reach_from_branch;
  assign tb_stale        = tb_active && tb_hold && (flight_count == 3'd0) && !branch_queued;

  // A guess whose reads are done is dead once the decoder has passed its branch and no
  // branch is in flight, which happens when the lookahead guessed wrong. Without this the
  // buffer would hold the dead target and refuse every early target after it.
  assign tb_dead         = tb_active && tb_guess && !tb_hold && tb_done && (flight_count == 3'd0)
                           && !branch_queued && !fetch_is_tb && !(read_valid && read_target);

  // Only whether the sum reaches the bound (at most 7) matters, so every slot and every
  // partial sum saturates at 7 and the adder tree stays three bits wide.
  logic [31:0][2:0] slot_weight;
  logic [15:0][2:0] pair_cycles;
  logic [7:0][2:0]  quad_cycles;
  logic [3:0][2:0]  entry_cycles;
  logic [1:0][2:0]  half_cycles;
  logic [2:0]       queue_cycles;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 8; j++) begin
        logic [2:0] entry;
        logic [4:0] slot_cycles;
        entry = queue_map[q];
        slot_cycles = {4'd0, !entry_p[entry][j]};
        if (entry_nop[entry][j] && (entry_count[entry][j] > 4'd1)) begin
          slot_cycles = slot_cycles + {1'b0, entry_count[entry][j]} - 5'd1;
        end
        if (!entry_valid_q[entry][j] || ({2'(q), 3'(j)} < cycles_start)) begin
          slot_weight[8 * q + j] = 3'd0;
        end else if (slot_cycles > 5'd7) begin
          slot_weight[8 * q + j] = 3'd7;
        end else begin
          slot_weight[8 * q + j] = slot_cycles[2:0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_cycles[i] = saturated_sum(slot_weight[2 * i], slot_weight[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      quad_cycles[i] = saturated_sum(pair_cycles[2 * i], pair_cycles[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      entry_cycles[i] = saturated_sum(quad_cycles[2 * i], quad_cycles[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_cycles[i] = saturated_sum(entry_cycles[2 * i], entry_cycles[2 * i + 1]);
    end
    queue_cycles = saturated_sum(half_cycles[0], half_cycles[1]);
  end

  // A predicated branch whose atom at the lookahead is a 0 leaves the buffer to the first
  // branch of a later packet, which its read did not select. This second scan of the
  // window finds that branch, and when it is a plain direct branch followed by a NOP of
  // five or more cycles and its target is the one kept from its read, the target is
  // fetched for the buffer at once, since the queue already holds its delay slots.
  logic        second_found;
  logic        passed_pred;
  logic        second_covered;
  logic [3:0]  second_slot;
  logic [29:0] second_target;
  logic        second_load;

  // The scan is written as prefix masks so that no step waits for a state from the
  // step before.
  logic [15:0] scan_live;
  logic [15:0] scan_branch;
  logic [15:0] first_mark;
  logic [15:0] first_end;
  logic [15:0] second_mark;
  logic [15:0] long_mark;

  always_comb begin
    logic live;
    logic branch_before;
    logic end_before;
    logic second_before;
    live          = 1'b1;
    branch_before = 1'b0;
    end_before    = 1'b0;
    second_before = 1'b0;
    for (int j = 0; j < 16; j++) begin
      live           = live && ((4'(j) < {1'b0, offset}) || (window_valid[j] && !window_sploop[j]));
      scan_live[j]   = live && (4'(j) >= {1'b0, offset});
      scan_branch[j] = scan_live[j] && window_branch[j];
      first_mark[j]  = scan_branch[j] && !branch_before;
      second_mark[j] = scan_branch[j] && end_before && !second_before;
      long_mark[j]   = scan_live[j] && window_nop[j] && (window_count[j] >= 4'd5) && second_before;
      branch_before  = branch_before || scan_branch[j];
      first_end[j]   = scan_live[j] && !window_p[j] && branch_before;
      end_before     = end_before || first_end[j];
      second_before  = second_before || second_mark[j];
    end
  end

  always_comb begin
    second_slot = '0;
    for (int j = 0; j < 16; j++) begin
      second_slot = second_slot | (second_mark[j] ? 4'(j) : 4'd0);
    end
  end

  assign passed_pred    = |(first_mark & window_pred[15:0]);
  assign second_found   = |(second_mark & ~window_indirect & ~window_pred);
  assign second_covered = |long_mark;

  logic second_kept;

  assign second_kept   = kept_valid && (kept_entry == (second_slot[3] ? queue_map[1] : queue_map[0]))
                         && (kept_bank == queue_addr[2:0] + second_slot[2:0]);
  assign second_target = kept_target;
  assign second_load   = tracking && second_found && second_kept && second_covered && passed_pred && !atom_held
                         && la_valid && la_atoms_ok && !la_atom
                         && !(la_next_valid && la_next_vector && (la_next_count != 2'd0))
                         && (flight_count == 3'd0) && !loc_active && !loop_active && !replay_hold
                         && !tb_active;

  // New target buffer contents: a request, a kept target or a late record, or else the
  // read's own early target. A request or a late record is decided in this cycle. The
  // kept target and the read's early target are decided in the read's slice cycle, which
  // completes this cycle's choice from the terms held below.
  logic        tb_request;
  logic [29:0] tb_request_addr;

  assign late_any        = seq_late || late_record;
  assign tb_request      = want_load || late_any;
  assign tb_request_addr = want_load ? want_addr : seq_late ? next_target : la_target;

  assign tb_target   = tb_from_read ? early_target : tb_target_r;
  assign tb_seq_addr = tb_from_read ? early_target : tb_seq_addr_r;
  assign next_target = next_from_read ? early_target : next_target_r;

  // requests for the fetch register, highest first
  logic        want_flight;
  logic        want_urgent;
  logic        seq_wanted;
  logic        want_vector;
  logic        want_load;
  logic [29:0] want_addr;
  logic        read_early_load;
  logic        read_early_record;
  logic        tb_release;
  logic        tb_read_load;
  logic        seq_load;
  logic [29:0] next_seq_addr;
  logic        next_seq_partial;
  logic [2:0]  next_count;
  logic        seq_in_reach;
  logic        want_first;

  // A buffer that holds the vector shown behind the lookahead keeps it, since that vector
  // was read only because its named packet comes before the branch's effect. The compare
  // is made on registers, where the window scan behind the vector's read would be late.
  // A location of 1 or 2 at the lookahead drops every branch still in flight, so no
  // target is read for them then.
  assign want_flight = (flight_count != 3'd0)
                       && !(tb_active && (tb_target == flight_target[0]))
                       && !(tb_active && la_next_valid && la_next_vector && (tb_target == la_next_payload[31:2]))
                       && !(la_valid && la_location && !loc_active && (la_header[27:2] == 26'd0) && (la_header[1:0] != 2'd3))
                       && !((queue_distance >= {27'd0, offset})
                            && (queue_distance < {24'd0, queue_count, 3'd0}));
  // The target buffer goes to the vector before the oldest branch in flight when the
  // named packet comes first or is the one where that branch takes effect, counting one
  // cycle a packet. That branch is then dropped unless NOPs bring it forward, and then it
  // misses the buffer and restarts.
  logic vector_pending;
  logic vector_first;

  assign vector_pending = loc_active && (loc_left <= 28'd4) && la_valid && la_replace && !replay_hold;
  assign vector_first   = vector_pending
                          && ((flight_count == 3'd0) || (loc_left[2:0] <= flight_remaining[0]));
  assign want_vector    = vector_first && !(tb_active && (tb_target == la_payload[31:2]));

  // A location of 4 or less and the exception or sync behind it are read together, and
  // the vector is fetched in the cycle the location is taken. Waiting for the exception
  // to reach the lookahead would cost a cycle at every such location.
  logic vector_behind;
  logic want_vector_behind;
  assign vector_behind      = go_location && next_replace && (la_header <= 28'd4)
                              && ((flight_count == 3'd0) || (la_header[2:0] <= flight_remaining[0]));
  assign want_vector_behind = vector_behind
                              && !(tb_active && (tb_target == la_next_payload[31:2]));

  // A location of 3 or less behind the lookahead shows the vector of its exception or sync,
  // and the vector is fetched once the location's own packet and its count are at most
  // three packets away (counted by packet ends in the queue up to the branch that uses the
  // lookahead). That is in time for the switch, and still within four packets of it.
  // With a branch in flight the vector goes first when the named packet comes before the
  // branch's effect, counting one cycle a packet, and the branch's target then waits.
  logic vector_early;
  logic want_vector_early;
  logic        vector_ahead;
  logic        vector_flight;
  logic        next_switch;
  logic        next_chain;
  logic [29:0] vector_on;

  assign vector_early      = tracking && la_valid && la_next_valid && la_next_vector && (la_next_count != 2'd0)
                             && !replay_hold
                             && ((flight_count == 3'd0)
                                 || (({1'b0, late_stops} + {1'b0, la_next_count}) < flight_remaining[0]))
                             && (({1'b0, late_stops} + {1'b0, la_next_count}) <= 3'd3)
                             && ((use_found && la_atoms_ok && la_atom_last && use_pred)
                                 || (use_found && la_indirect_ok && use_indirect && !use_pred)
                                 || (use_sploop && (la_type == PKT_LOOP)));
  // The same holds for the last branch in flight when its switch comes at the next packet
  // and the packet at the decoder takes the trace packet in front of the location.
  assign vector_flight     = tracking && la_valid && la_next_valid && la_next_vector && (la_next_count == 2'd3)
                             && !replay_hold && (late_stops == 2'd0) && late_found
                             && ((la_atoms_ok && la_atom_last && late_pred)
                                 || (la_indirect_ok && late_indirect && !late_pred))
                             && (flight_count == 3'd1) && (flight_remaining[0] == 3'd2) && tb_has_flight
                             && !loc_active;
  assign want_vector_early = vector_early && !(tb_active && (tb_target == la_next_payload[31:2])) && !vector_ahead;

  // The last branch in flight frees the target buffer as it takes effect, and a vector
  // still to fetch takes the buffer in that cycle, as the next branch's target would.
  // A location that names the second branch's target drops that branch, so the buffer
  // goes to the vector at the first branch's switch and does not take the second target.
  logic want_vector_switch;
  logic vector_second;

  assign vector_second      = (flight_count == 3'd2) && loc_active && (loc_left[27:3] == 25'd0)
                              && (loc_left[2:0] == flight_remaining[1]) && la_valid && la_replace;
  assign want_vector_switch = flight_switch && ((flight_count == 3'd1) || vector_second) && loc_active
                              && (loc_left <= 28'd4) && la_valid && la_replace;
  // An indirect target is known only when its branch is decoded. When that branch will
  // be the oldest in flight, its target is fetched from the decode cycle on.
  logic want_decoded;
  logic vector_kept;
  logic head_now;

  assign want_decoded = go_packet && (need_indirect || go_pair) && branch_taken && !own_switch
                        && ((flight_count == 3'd0) || ((flight_count == 3'd1) && flight_switch))
                        && !(tb_active && (tb_target == la_target)) && !vector_kept;

  // A location of 1 or 2 behind the branch's trace packet drops the branch, so the buffer
  // keeps a vector it holds for that location, and a predicated indirect branch that takes
  // its atom and target now has the vector of such a location at the FIFO head read at once.
  assign vector_kept = tb_active && la_next_valid && la_next_vector && (la_next_count != 2'd3)
                       && (tb_target == la_next_payload[31:2]);
  assign head_now    = go_pair && branch_taken && (flight_count[2:1] == 2'd0) && la_head_vector
                       && (la_head_count != 2'd3);

  // When a branch takes effect and the next one in flight follows within two cycles, the
  // next target replaces the buffer in that same cycle. Waiting for want_flight in the next
  // cycle would be one cycle late.
  logic       want_next;
  logic [2:0] next_remaining;

  assign next_remaining = flight_remaining[1] - flight_remaining[0];
  assign want_next      = flight_switch && (flight_count >= 3'd2) && (next_remaining <= 3'd2)
                          && (flight_target[1] != flight_target[0])
                          && !(tb_active && !switch_hit && (tb_target == flight_target[1]))
                          && !vector_second;

  // Two branches that take effect one cycle apart share the target buffer, and the second
  // target read at the first one's switch lands a cycle late. So, in the cycle before the
  // oldest branch can take effect, the second target is read ahead into the queue entry
  // that the switch hands to the buffer, and the buffer itself is left alone. The read
  // goes through want_addr, so the fetch address gets no new input.
  // A location eight or more packets away cannot switch before the read ahead lands, so
  // only a nearer one holds it back.
  logic ahead_ready;
  logic ahead_load;
  logic ahead_keep;
  logic loc_near;

  assign loc_near    = loc_active && (loc_left[27:3] == 25'd0);
  // A decoder that waits for the buffer's first read of the oldest target switches at the
  // next packet, so the second target is read ahead then too. That restarts a chain of
  // switches in every cycle once a late read has broken it.
  assign ahead_ready = (flight_count >= 3'd2)
                       && (((flight_remaining[0] == 3'd2) && (tb_done || (fetch_is_tb && (tb_count == 2'd1))))
                           || ((flight_remaining[0] == 3'd1) && fetch_is_tb && (tb_count == 2'd0)))
                       && (next_remaining <= 3'd2) && (flight_target[1] != flight_target[0])
                       && tb_active && (tb_target == flight_target[0])
                       && !loc_near && !(la_valid && la_location);
  assign ahead_load  = tracking && (ahead_decoded || ahead_direct
                                    || ((ahead_ready || ahead_vector || ahead_head || vector_ahead) && !stall_need));

  // The vector of a location whose switch comes two packets after the last branch in
  // flight takes effect, or after the first of two when the location drops the second, is
  // read ahead the same way, and the buffer goes to the vector at that branch's switch
  // (want_vector_switch).
  logic ahead_vector;
  logic fetch_vector;

  assign ahead_vector = ((flight_count == 3'd1) || ((flight_count == 3'd2) && (flight_remaining[1] == 3'd3)))
                        && (flight_remaining[0] == 3'd2)
                        && tb_active && tb_done && (tb_target == flight_target[0])
                        && loc_active && (loc_left == 28'd3) && la_valid && la_replace && !replay_hold;

  // A predicated indirect branch that takes its atom and target now, and whose target the
  // buffer holds, may take effect at the next packet. A location of 3 at the FIFO head
  // then switches right after it, so its vector, from the third FIFO word, is read ahead
  // in the same way, and the buffer goes to it at the branch's switch, where the location
  // is taken. When the branch takes effect later, the read is dropped.
  logic ahead_head;
  logic head_switch;

  assign ahead_head  = go_pair && branch_taken && (flight_count == 3'd0) && la_head_vector
                       && (la_head_count == 2'd3) && tb_active && tb_done && (tb_target == la_target)
                       && !loc_active;
  assign head_switch = flight_switch && go_location && (la_header == 28'd3) && !la_next_valid
                       && la_head_vector && !want_next;

  // A branch at the decoder that takes the last atom or an indirect target, whose target
  // the buffer holds, switches at the next packet when that packet's NOP takes it to its
  // effect. A location of 3 behind it then switches at the target's first packet, so the
  // vector is read ahead into the queue entry that the branch's switch hands to the buffer,
  // and the buffer keeps the target until then. The choice is made from the window and the
  // lookahead, not from the boundary finder, which keeps it off the decoder's worst paths.
  logic [15:0] own_region;
  logic [15:0] after_region;
  logic [15:0] own_nop;
  logic [15:0] after_nop;
  logic        after_whole;
  logic [3:0]  own_cycles;
  logic [3:0]  after_cycles;
  logic        effect_next;

  // cycles of the packet at the decoder and of the next one
  always_comb begin
    logic [1:0] ends;
    logic       live;
    logic       own_seen;
    logic       after_seen;
    ends        = 2'd0;
    live        = 1'b1;
    own_seen    = 1'b0;
    after_seen  = 1'b0;
    after_whole = 1'b0;
    for (int j = 0; j < 16; j++) begin
      logic counted;
      counted         = (4'(j) >= {1'b0, offset}) && live;
      live            = live && ((4'(j) < {1'b0, offset}) || window_valid[j]);
      own_region[j]   = counted && window_valid[j] && (ends == 2'd0);
      after_region[j] = counted && window_valid[j] && (ends == 2'd1);
      own_nop[j]      = own_region[j] && window_nop[j] && !own_seen;
      after_nop[j]    = after_region[j] && window_nop[j] && !after_seen;
      own_seen        = own_seen || (own_region[j] && window_nop[j]);
      after_seen      = after_seen || (after_region[j] && window_nop[j]);
      after_whole     = after_whole || (after_region[j] && !window_p[j]);
      if (counted && window_valid[j] && !window_p[j] && (ends != 2'd2)) begin
        ends = ends + 2'd1;
      end
    end
  end

  always_comb begin
    own_cycles   = '0;
    after_cycles = '0;
    for (int j = 0; j < 16; j++) begin
      own_cycles   = own_cycles | (own_nop[j] ? window_count[j] : 4'd0);
      after_cycles = after_cycles | (after_nop[j] ? window_count[j] : 4'd0);
    end
  end

  assign effect_next  = after_whole && (own_cycles < 4'd6)
                        && (({1'b0, (own_cycles == 4'd0) ? 4'd1 : own_cycles}
                             + {1'b0, (after_cycles == 4'd0) ? 4'd1 : after_cycles}) >= 5'd6);
  // A buffer that is done took no load in the slice cycle, so its target and branch are
  // taken from the registers, away from the read's selects.
  logic [29:0] done_distance;

  assign done_distance = tb_branch_q - queue_addr;
  assign vector_ahead  = (vector_early && (la_next_count == 2'd3) && (late_stops == 2'd0) && late_found
                          && (late_indirect ? (!late_pred && la_indirect_ok && (tb_target_q == la_payload[31:2]))
                                            : (late_pred && la_atoms_ok && la_atom))
                          && tb_active_q && tb_done && (tb_count_q != 2'd0)
                          && (done_distance < 30'd32) && (done_distance[4:0] == late_slot)
                          && !loc_active && effect_next)
                         || vector_flight;
  assign next_switch  = fetch_ahead && fetch_vector && flight_switch && (flight_count == 3'd1) && go_location
                        && (la_header == 28'd3) && next_replace && !want_next;

  // A full read ahead of the vector is the buffer's first read, and the fetch register goes
  // on with the buffer's second one, as in a chain.
  assign next_chain   = next_switch && read_issued && read_full_now;
  assign vector_on    = la_next_payload[31:2] + 30'd8;

  // An indirect branch decoded while the oldest branch is four or more cycles out can take
  // effect right after it when the next packet's NOP cuts the oldest branch short. Its
  // target is at the lookahead, so it is read ahead in the same way.
  logic ahead_decoded;

  assign ahead_decoded = go_packet && (need_indirect || go_pair) && branch_taken && !own_switch
                         && !flight_switch && (flight_count == 3'd1) && (flight_remaining[0] >= 3'd4)
                         && tb_active && tb_done && (tb_target == flight_target[0])
                         && (la_target != flight_target[0]) && !loc_active;

  // A direct branch decoded then is read ahead the same way, with its target from the
  // window. It may go while the buffer's second read is still in the fetch register. When
  // the first branch then does not take effect at the next packet, the read is dropped
  // and the buffer reads on.
  logic ahead_direct;

  assign ahead_direct = go_packet && has_branch && !branch_indirect && branch_taken && !ep_sploop
                        && !own_switch && !flight_switch && (flight_count == 3'd1)
                        && (flight_remaining[0] >= 3'd4) && tb_active
                        && (tb_done || (fetch_is_tb && (tb_count == 2'd1)))
                        && (tb_target == flight_target[0])
                        && (branch_direct_target != flight_target[0]) && !loc_active;

  // The read ahead counts only when the switch takes the buffer in the cycle it is made,
  // and its entry is then the buffer's first one. Its address is the second branch's
  // target, so the buffer goes to the same target (want_next) in that cycle.
  // A read ahead is always loaded as the first choice, so the slice cycle never replaces
  // its address. The compares here and in the chain take it from the register, which
  // keeps the read's early target out of them.
  assign ahead_keep  = fetch_ahead && switch_hit && !(stop_all || restart) && !cmd_invalidate
                       && (fetch_vector ? (want_vector_switch || head_switch || next_switch)
                                        : (fetch_addr_q == flight_target[1]));

  // Branches that take effect one cycle apart in a chain. At a switch whose read ahead of
  // the next target stands in the fetch register, the buffer counts that read as its first
  // one, and the fetch register reads the target after it ahead in the same way. That is
  // the third branch's target, or the vector of a location whose switch follows the last
  // branch. With neither, the fetch register reads the buffer's second entry instead.
  // Without this the buffer reads the next target again and the stream behind it comes a
  // cycle late.
  logic        chain_ready;
  logic        chain;
  logic        chain_vector;
  logic        chain_third;
  logic        chain_last;
  logic [2:0]  chain_remaining;
  logic [29:0] chain_addr;
  logic        chain_any;

  assign chain_remaining = flight_remaining[2] - flight_remaining[0];
  assign chain_vector    = (flight_count == 3'd2) && (next_remaining <= 3'd1) && loc_active
                           && (loc_left == 28'd3) && la_valid && la_replace && !replay_hold;
  assign chain_third     = (flight_count >= 3'd3) && (chain_remaining <= 3'd2)
                           && (flight_target[2] != flight_target[1]);
  assign chain_last      = !chain_third && !chain_vector;
  assign chain_ready     = fetch_ahead && !fetch_vector && (fetch_addr_q == flight_target[1])
                           && read_issued && read_full_now;
  assign chain           = chain_ready && want_next && switch_hit;
  assign chain_addr      = fetch_vector ? vector_on : chain_vector ? la_payload[31:2]
                         : chain_third ? flight_target[2] : flight_target[1] + 30'd8;
  assign chain_any       = chain || next_chain;

  always_comb begin
    if (want_next || ahead_ready) begin
      want_addr = flight_target[1];
    end else if (vector_behind || want_vector_early || vector_ahead) begin
      want_addr = la_next_payload[31:2];
    end else if (ahead_head || head_switch || head_now) begin
      want_addr = la_head_target;
    end else if (ahead_direct) begin
      want_addr = branch_direct_target;
    end else if (second_load) begin
      want_addr = second_target;
    end else if (want_flight && !go_switch && !vector_first) begin
      want_addr = flight_target[0];
    end else begin
      want_addr = la_target;
    end
  end

  assign want_load   = tracking && !tb_kill && !restart && !go_replace
                       && ((!go_switch && (want_vector || want_vector_behind || want_vector_early
                                           || (want_flight && !vector_first && !vector_behind
                                               && (want_urgent || !seq_wanted))))
                           || want_decoded || want_next || want_vector_switch || head_switch
                           || second_load || next_switch || want_first || head_now);
  // The first read of a target lands in the target buffer, often before the switch to it.
  // Its own early target waits beside the buffer and takes the buffer at the switch.
  logic        next_valid;
  logic        next_now;
  logic [29:0] next_target;
  logic [29:0] next_target_r;
  logic        next_from_read;
  logic [29:0] next_branch;
  logic        read_next_use;

  // A kept target whose atom was not known is taken at the switch when the next atom is a
  // 1, since its branch is then the first one of the new stream.
  logic next_taken;

  assign next_taken = next_sure || (la_valid && la_atoms_ok && la_atom);

  // The same register holds the first direct target of a sequential read while it is
  // free. That covers a target that could not take the buffer when it was read, because
  // its atom was not at the lookahead yet or the buffer was busy. It is recorded once its
  // branch is the first one in the decode window, with its atom a 1 when it is predicated,
  // and dropped once the buffer holds it or the decoder passes it. A target read for the
  // buffer whose atom was not known goes over to the sequential stream at the switch.
  logic        next_seq;
  logic        next_sure;
  logic        next_over;
  logic        next_capture;
  logic        seq_taken_up;
  logic        seq_late;
  logic        seq_passed;
  logic        seq_first;
  logic        seq_not_taken;
  logic [29:0] next_distance;

  assign next_distance = next_branch - queue_addr;
  assign seq_passed    = (next_distance >= 30'd32) || (next_distance[4:0] < {2'd0, offset});
  assign seq_first     = next_valid && next_seq && late_found && !late_indirect && !seq_passed
                         && (next_distance[4:0] == late_slot);
  assign seq_not_taken = seq_first && late_pred && la_valid && la_atoms_ok && !la_atom;
  assign next_over     = switch_hit && next_valid && !next_seq && !next_taken && !stop_all && !restart
                         && !cmd_invalidate;
  assign next_capture  = read_valid && !switch_hit
                         && (read_target ? (read_path || !next_valid || next_seq) : (!go_switch && !next_valid));
  assign seq_taken_up  = tb_active && (tb_target == next_target) && (tb_branch == next_branch);
  assign seq_late      = tracking && seq_first && (flight_count == 3'd0)
                         && (!late_pred || (la_valid && la_atoms_ok && la_atom))
                         && (!tb_active || (tb_guess && tb_done && (tb_target != next_target)));

  // A sequential read that lands at a switch is dropped with its early target. A read for
  // the buffer that lands then goes on as the sequential stream, and its early target
  // takes the buffer, which the switch frees. A late record wins over the read, whose
  // branch comes later in the program.
  logic switch_read;
  logic load_read;
  logic load_switch;
  logic record_read;
  logic late_any;

  assign switch_read = read_valid && read_target && switch_hit;
  assign load_read   = read_valid && !switch_hit && (!tb_active || tb_dead) && !late_any;
  assign load_switch = switch_read && !late_any;
  assign record_read = ((read_valid && !read_target && !switch_hit && !go_switch
                         && (!tb_active || tb_stale || tb_dead) && (flight_count == 3'd0))
                        || (switch_read && ((flight_count == 3'd0) || (flight_switch && (flight_count == 3'd1)))))
                       && !late_any;

  // The read's early load and early record need its selects, so the read cycle holds
  // every other term of them, and of the registers they steer, for the slice cycle. The
  // registers below take their value as if neither happened, and the slice cycle
  // overrides them where one did. Every reader sees the same value in the same cycle as
  // if the read cycle had decided.
  logic held_tb_read;
  logic held_first_read;
  logic held_use;
  logic held_gate;
  logic held_load_read;
  logic held_load_switch;
  logic held_record_read;
  logic held_next_now;
  logic read_replace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tb_read     <= 1'b0;
      held_first_read  <= 1'b0;
      held_use         <= 1'b0;
      held_gate        <= 1'b0;
      held_load_read   <= 1'b0;
      held_load_switch <= 1'b0;
      held_record_read <= 1'b0;
      held_next_now    <= 1'b0;
    end else begin
      held_tb_read     <= read_valid && read_target;
      held_first_read  <= read_valid && read_target && read_path;
      held_use         <= switch_hit && next_valid && !next_seq && next_taken;
      held_gate        <= tracking && !tb_kill && !restart && !want_load;
      held_load_read   <= load_read;
      held_load_switch <= load_switch;
      held_record_read <= record_read;
      held_next_now    <= next_now;
    end
  end

  // The buffer's second read can land at the switch when sequential reads went ahead of
  // it. Its branch comes after the waiting one, so only the buffer's first read overrides.
  assign read_next_use     = held_use && !(held_first_read && early_found);
  // The buffer's first read landing at a switch is decoded next, so a branch in its last
  // slot has its target fetched at once too. Waiting for the NOP counts in the next read
  // would decode the target a cycle late.
  logic read_load_switch;

  assign read_load_switch  = held_load_switch && !read_next_use && (early_now || (early_last && held_first_read));
  assign read_early_load   = held_gate && ((held_load_read && early_now) || read_load_switch
                                           || (read_next_use && held_next_now));
  assign read_early_record = held_gate && !read_early_load && ((held_record_read && early_found) || read_next_use);
  assign read_replace      = read_early_load || read_early_record;

  // waiting target
  logic next_valid_q;
  logic next_now_q;
  logic next_seq_q;
  logic next_sure_q;
  logic [29:0] next_branch_q;
  logic held_over;
  logic held_clear;
  logic held_clear_late;
  logic held_capture;
  logic held_capture_tb;
  logic next_clear;
  logic next_clear_late;
  logic next_take;

  // A sequential target that is passed or already in the buffer gives way to a read
  // captured in the same cycle. Otherwise the early target of the buffer's first read
  // was lost whenever the buffer had taken up the waiting target.
  assign next_clear = stop_all || restart || switch_hit || cmd_invalidate || (tb_request && !next_seq)
                      || (((next_valid && next_seq && (seq_passed || seq_taken_up)) || seq_not_taken)
                          && !next_capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q    <= 1'b0;
      next_now_q      <= 1'b0;
      next_seq_q      <= 1'b0;
      next_sure_q     <= 1'b0;
      next_target_r   <= '0;
      next_from_read  <= 1'b0;
      next_branch_q   <= '0;
      held_over       <= 1'b0;
      held_clear      <= 1'b0;
      held_clear_late <= 1'b0;
      held_capture    <= 1'b0;
      held_capture_tb <= 1'b0;
    end else begin
      next_target_r   <= next_target;
      next_from_read  <= next_capture;
      next_valid_q    <= next_valid && (next_over || !next_clear);
      next_now_q      <= next_now;
      next_seq_q      <= next_seq || next_over;
      next_sure_q     <= next_sure;
      next_branch_q   <= next_branch;
      held_over       <= next_over;
      held_clear      <= next_clear;
      held_clear_late <= !next_seq;
      held_capture    <= next_capture;
      held_capture_tb <= read_target;
    end
  end

  // The address registers load on every capture, found or not, so that the read data
  // reaches them through no enable of its own.
  assign next_clear_late = !held_over && !held_clear && held_clear_late && read_replace;
  assign next_take       = !held_over && !held_clear && !next_clear_late && held_capture;
  assign next_valid      = next_clear_late ? 1'b0
                         : next_take ? (held_capture_tb ? (early_found || first_direct) : first_direct)
                         : next_valid_q;
  assign next_now        = next_take ? first_now : next_now_q;
  assign next_seq        = next_take ? !held_capture_tb : next_seq_q;
  assign next_sure       = next_take ? early_found : next_sure_q;
  assign next_branch     = held_capture ? early_address : next_branch_q;

  // A read without a second branch that lands in the kept entry overwrites it.
  logic        kept_valid;
  logic [2:0]  kept_entry;
  logic [2:0]  kept_bank;
  logic [29:0] kept_target;
  logic        kept_valid_q;
  logic [2:0]  kept_entry_q;
  logic [2:0]  kept_bank_q;
  logic [29:0] kept_target_q;
  logic        kept_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid_q  <= 1'b0;
      kept_entry_q  <= '0;
      kept_bank_q   <= '0;
      kept_target_q <= '0;
    end else begin
      kept_valid_q  <= kept_valid;
      kept_entry_q  <= kept_entry;
      kept_bank_q   <= kept_bank;
      kept_target_q <= kept_target;
    end
  end

  assign kept_load   = slice_valid && second_seen;
  assign kept_valid  = kept_load || (kept_valid_q && !(slice_valid && (slice_entry == kept_entry_q)));
  assign kept_entry  = kept_load ? slice_entry : kept_entry_q;
  assign kept_bank   = kept_load ? second_read_bank : kept_bank_q;
  assign kept_target = kept_load ? second_read_target : kept_target_q;

  // Window scan from the decoder on. The first branch ahead and whether any branch ahead
  // still needs the trace come from registers only. An indirect target that shows at the
  // lookahead after its branch was read is recorded here, like an early target, when that
  // branch is the first one ahead.
  logic        late_found;
  logic        late_indirect;
  logic        late_pred;
  logic [4:0]  late_slot;
  logic [1:0]  late_stops;
  logic        late_sploop;
  logic        late_open;
  logic        late_usable;
  logic        late_record;
  logic [29:0] late_branch;

  always_comb begin
    logic searching;
    searching     = 1'b1;
    late_found    = 1'b0;
    late_indirect = 1'b0;
    late_pred     = 1'b0;
    late_slot     = '0;
    late_stops    = '0;
    late_sploop   = 1'b0;
    trace_ahead   = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (4'(j) >= {1'b0, offset}) begin
        if (window_valid[j] && window_branch[j] && (window_pred[j] || window_indirect[j])) begin
          trace_ahead = 1'b1;
        end
        if (searching && !window_valid[j]) begin
          searching = 1'b0;
        end else if (searching && window_sploop[j]) begin
          searching   = 1'b0;
          late_sploop = 1'b1;
        end else if (searching && window_branch[j]) begin
          searching     = 1'b0;
          late_found    = 1'b1;
          late_indirect = window_indirect[j];
          late_pred     = window_pred[j];
          late_slot     = 5'(j);
        end else if (searching && !window_p[j] && (late_stops != 2'd3)) begin
          late_stops = late_stops + 2'd1;
        end
      end
    end
    late_open = searching;
  end

  // The vector read also looks at the first slot behind the window, where a full-width
  // packet can push the branch that uses the lookahead (a location of 2 behind the last
  // atom of a loop branch). That slot comes from registers and joins the window scan
  // only at its end.
  logic [2:0] far_entry;
  logic       far_open;
  logic       use_found;
  logic       use_indirect;
  logic       use_pred;
  logic       use_sploop;

  assign far_entry    = queue_map[2];
  assign far_open     = late_open && (queue_count >= 3'd3) && entry_valid_q[far_entry][0];
  assign use_found    = late_found || (far_open && entry_branch[far_entry][0]);
  assign use_indirect = late_found ? late_indirect : entry_indirect[far_entry][0];
  assign use_pred     = late_found ? late_pred : entry_pred[far_entry][0];
  assign use_sploop   = late_sploop || (far_open && entry_sploop[far_entry][0]);

  assign late_usable = late_found && late_indirect
                       && (late_pred ? (la_valid && la_atoms_ok && la_atom && la_atom_last && indirect_behind)
                                     : (la_valid && la_indirect_ok));
  assign late_record = tracking && !seq_late && (flight_count == 3'd0) && late_usable
                       && (!tb_active || (tb_guess && tb_done)) && !(tb_active && (tb_target == la_target));
  assign late_branch = queue_addr + {25'd0, late_slot};

  // The buffer's first read can land while the lookahead still belongs to an earlier
  // branch, and a plain indirect branch first in that read then gets no target. Its target
  // is read at the switch to the buffer, since the branch may be decoded right after it.
  // The branch is found in the buffer's first entry, so no select waits for read data.
  // The entry's valid bits come from the register. A buffer that holds the branch in
  // flight is done, so the slice cycle released none of its entries.
  logic [2:0] tb_first_entry;
  logic [7:0] tb_first_mark;
  logic       tb_first_indirect;

  assign tb_first_entry = tb_map[0];

  always_comb begin
    logic open;
    open = 1'b1;
    for (int j = 0; j < 8; j++) begin
      tb_first_mark[j] = open && entry_valid_q[tb_first_entry][j] && entry_branch[tb_first_entry][j];
      open             = open && entry_valid_q[tb_first_entry][j] && !entry_branch[tb_first_entry][j];
    end
  end

  assign tb_first_indirect = |(tb_first_mark & entry_indirect[tb_first_entry] & ~entry_pred[tb_first_entry]);
  assign want_first        = flight_switch && (flight_count == 3'd1) && tb_has_flight && tb_first_indirect
                             && !next_valid && la_valid && la_indirect_ok && !take_packet
                             && !(la_next_valid && la_next_vector);

  // A recorded target is read once the sequential stream has what runs before its branch
  // takes effect, or when the branch is decoded and close to taking effect.
  // After its first read the buffer still gives way to a sequential read that the delay
  // slots need, since its later entries are decoded only after the switch. Each sequential
  // read in flight counts as one packet end, the least that eight instructions hold. The
  // slice cycle never drops a sequential read, so the read stage's register serves.
  logic [3:0] seq_flight_ends;
  logic       seq_short;

  assign seq_flight_ends = {1'b0, queue_cycles} + {3'd0, read_valid_q && !read_target} + {3'd0, fetch_is_seq};
  assign seq_short       = reach_limited && (tb_count_after != 2'd0) && (seq_flight_ends < cycles_bound);
  assign tb_release   = (!tb_hold && !seq_short) || !seq_wanted
                        || ((flight_count != 3'd0) && want_urgent && (tb_target == flight_target[0]));
  // The late records take only a buffer that is free or done reading, so they need not
  // hold back its reads.
  assign tb_read_load = tracking && !tb_kill && !restart && !want_load
                        && !switch_hit && tb_active && !tb_done_after && tb_release;

  // A target read takes a read slot from the sequential stream, which decodes full-width
  // code no faster than it is read. The target goes first once its branch is two
  // cycles from taking effect, counting the packet decoded now, which is just in time.
  assign want_urgent = {1'b0, flight_remaining[0]}
                       <= 4'd2 + (go_packet ? ((ep_cycles > 4'd4) ? 4'd4 : ep_cycles) : 4'd0);

  // After a switch the target buffer's stream goes on as the sequential one.
  assign next_seq_addr    = switch_hit ? tb_seq_addr_after : seq_addr_after;
  assign next_seq_partial = switch_hit ? tb_partial_after : seq_partial_after;
  assign next_count       = switch_hit ? {1'b0, tb_count_after} : count_after;

  // A sequential read that lands now counts as one packet end when it brings eight
  // instructions into an empty entry, all at or past the first counted slot, because no
  // packet is longer. A merge into a partial entry or a short read counts nothing. Its
  // entry is in the queue, which the slice cycle never clears, so the valid bits come
  // from their register.
  logic [29:0] landing_distance;
  logic        landing_end;

  assign landing_distance = read_addr - queue_addr;
  assign landing_end      = read_valid_q && !read_target && (read_slots == 8'hff)
                            && (entry_valid_q[read_entry] == 8'd0)
                            && (landing_distance < 30'd32) && (landing_distance[4:0] >= cycles_start);

  // With a branch in flight, sequential reads stop once the packets already in the queue
  // fill the cycles before it takes effect, which leaves the read slots to the target
  // buffer. Each slot counts one cycle for a packet end and count - 1 for a NOP, so a
  // packet with two NOPs is overcounted; a decoder that then runs dry asks again.
  // The landing read comes off the bound rather than onto the count, since the count
  // comes late from the queue map and the bound from registers.
  logic [3:0] landing_bound;

  assign landing_bound = cycles_bound - {3'd0, landing_end && (cycles_bound != 4'd0)};
  assign seq_in_reach  = !reach_limited || switch_hit || stall_need
                         || ({1'b0, queue_cycles} < landing_bound);

  assign seq_wanted = next_seq_partial ? stall_need : ((next_count < 3'd4) && seq_in_reach);
  assign seq_load   = tracking && !stop_all && !restart && !want_load && !tb_read_load && seq_wanted;

  // -------------------------------------------------------------------------------------
  // fetch register

  // The registers take the choice made without the read's early load and early record.
  // When one of them changes the choice, the slice cycle selects its value instead: the
  // early load's fixed fields, or the sequential read that an early record leaves in
  // place of the buffer's read.
  logic fetch_valid_q;
  logic fetch_target_q;
  logic fetch_path_q;
  logic fetch_need_first_q;
  logic fetch_need_next_q;
  logic fetch_ahead_q;
  logic fetch_vector_q;
  logic held_fetch_fixed;
  logic held_fetch_tb;
  logic held_seq_valid;
  logic held_seq_target;
  logic held_seq_path;
  logic held_seq_first;
  logic held_seq_next;
  logic fetch_fixed;
  logic seq_path;
  logic seq_need_first;
  logic seq_need_next;

  // The first read of a new stream is needed, unless the decoder then stands at a named
  // packet: after a realign where the location's count ends with the packet decoded now
  // or inside the replayed iterations, or at a vector whose first packet a location of 1
  // behind the exception or sync names. The vector's stream may come from a buffer that
  // read nothing.
  logic named_after;
  logic vector_named;
  logic restart_named;

  assign named_after   = (loc_active && loop_active && (loop_left == 4'd1)
                          && ({12'd0, loop_replay} >= loc_after))
                         || (la_location && !loc_active && (la_header == 28'd2));
  assign vector_named  = vector_next ? (la_head_vector && (la_head_count == 2'd1))
                                     : (la_next_valid && (la_next_type == PKT_LOCATION)
                                        && (la_next_count == 2'd1));
  assign restart_named = (realign && named_after) || ((go_replace || loc_switch) && vector_named);

  // A stream taken at a switch leaves the old stream's stall behind.
  assign fetch_fixed    = stop_all || restart || want_load || ahead_load;
  assign seq_path       = fetch_is_seq && !seq_issue && fetch_path && !switch_hit;
  assign seq_need_first = ((next_count == 3'd0) && !at_named && !restart_named)
                          || (stall_need && !stall_next_line && !switch_hit);
  assign seq_need_next  = stall_need && stall_next_line && !switch_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q      <= 1'b0;
      fetch_target_q     <= 1'b0;
      fetch_path_q       <= 1'b0;
      fetch_need_first_q <= 1'b0;
      fetch_need_next_q  <= 1'b0;
      fetch_ahead_q      <= 1'b0;
      fetch_vector_q     <= 1'b0;
    end else begin
      fetch_need_first_q <= 1'b0;
      fetch_need_next_q  <= 1'b0;
      fetch_ahead_q      <= 1'b0;
      fetch_vector_q     <= 1'b0;
      if (stop_all) begin
        fetch_valid_q  <= 1'b0;
        fetch_target_q <= fetch_target;
        fetch_path_q   <= fetch_path;
      end else if (restart) begin
        fetch_valid_q      <= 1'b1;
        fetch_target_q     <= 1'b0;
        fetch_path_q       <= 1'b1;
        fetch_need_first_q <= !restart_named;
      end else if (want_load || ahead_load) begin
        fetch_valid_q  <= 1'b1;
        fetch_target_q <= 1'b1;
        fetch_path_q   <= !(chain && chain_last);
        fetch_ahead_q  <= !want_load || (chain && !chain_last);
        fetch_vector_q <= (chain && chain_vector)
                          || (!want_load && (ahead_vector || ahead_head || vector_ahead) && !ahead_decoded
                              && !ahead_direct);
      end else if (tb_read_load) begin
        fetch_valid_q  <= 1'b1;
        fetch_target_q <= 1'b1;
        fetch_path_q   <= tb_count_after == 2'd0;
      end else if (seq_load) begin
        fetch_valid_q      <= 1'b1;
        fetch_target_q     <= 1'b0;
        fetch_path_q       <= seq_path;
        fetch_need_first_q <= seq_need_first;
        fetch_need_next_q  <= seq_need_next;
      end else begin
        fetch_valid_q  <= 1'b0;
        fetch_target_q <= fetch_target;
        fetch_path_q   <= fetch_path;
      end
    end
  end

  // the sequential read, or none, that an early record leaves in place of the buffer's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_fetch_fixed <= 1'b0;
      held_fetch_tb    <= 1'b0;
      held_seq_valid   <= 1'b0;
      held_seq_target  <= 1'b0;
      held_seq_path    <= 1'b0;
      held_seq_first   <= 1'b0;
      held_seq_next    <= 1'b0;
    end else begin
      held_fetch_fixed <= fetch_fixed;
      held_fetch_tb    <= !fetch_fixed && tb_read_load;
      held_seq_valid   <= seq_pre;
      held_seq_target  <= seq_pre ? 1'b0 : fetch_target;
      held_seq_path    <= seq_pre ? seq_path : fetch_path;
      held_seq_first   <= seq_pre && seq_need_first;
      held_seq_next    <= seq_pre && seq_need_next;
    end
  end

  // A needed read is always for the packet at which the decoder stands, and its line waits
  // while a location names that packet or a location of 1 still can: the decoder stands at
  // a named packet, or no location is taken and the trace packet behind the last one used
  // (behind the exception or sync, after a switch that used it early) is not parsed yet,
  // or is a location of 1 with no packet behind it parsed or with an exception or sync
  // there. The cache holds its request off on this term, which comes from registers.
  logic named_open;
  logic next_location_one;

  assign fetch_named = named_open || at_named;

  assign next_location_one = la_next_valid && (la_next_type == PKT_LOCATION) && (la_next_count == 2'd1);
  assign named_open        = !loc_active
                             && (!la_valid || (replace_early ? (!la_next_valid || next_location_one)
                                                             : (la_location && (la_header == 28'd1)
                                                                && (!la_next_valid || next_replace))));

  always_comb begin
    fetch_valid      = fetch_valid_q;
    fetch_target     = fetch_target_q;
    fetch_path       = fetch_path_q;
    fetch_need_first = fetch_need_first_q;
    fetch_need_next  = fetch_need_next_q;
    fetch_ahead      = fetch_ahead_q;
    fetch_vector     = fetch_vector_q;
    if (!held_fetch_fixed && read_early_load) begin
      fetch_valid      = 1'b1;
      fetch_target     = 1'b1;
      fetch_path       = 1'b1;
      fetch_need_first = 1'b0;
      fetch_need_next  = 1'b0;
    end else if (held_fetch_tb && read_early_record) begin
      fetch_valid      = held_seq_valid;
      fetch_target     = held_seq_target;
      fetch_path       = held_seq_path;
      fetch_need_first = held_seq_first;
      fetch_need_next  = held_seq_next;
    end
  end

  // The fetch address takes the first of: a restart, a request or a read ahead, the read's
  // own early target or the kept one, the target buffer's next read, and the sequential
  // stream's next read. The register takes the choice without the read's early load and
  // early record, and a second register the address that either would take instead. In
  // the slice cycle the tag compare sees the early target, the second register or the
  // first.
  logic        fetch_first;
  logic        tb_read_pre;
  logic        seq_pre;
  logic [29:0] fetch_first_addr;
  logic [29:0] fetch_used_addr;
  logic [29:0] fetch_tb_addr;
  logic [29:0] fetch_seq_addr;
  logic [29:0] fetch_other_q;
  logic        held_first;
  logic        held_tb_pre;

  assign fetch_first      = !stop_all && (restart || want_load || ahead_load);
  assign tb_read_pre      = tracking && !tb_kill && !restart && !want_load && !switch_hit && tb_active
                            && !tb_done_after && tb_release;
  assign seq_pre          = tracking && !stop_all && !restart && !want_load && seq_wanted;
  assign fetch_first_addr = restart ? restart_addr : (chain_any ? chain_addr : want_addr);
  assign fetch_used_addr  = chain ? chain_addr : next_target;
  assign fetch_tb_addr    = chain ? chain_addr : tb_seq_addr_after;
  assign fetch_seq_addr   = seq_pre ? (chain ? chain_addr : next_seq_addr) : fetch_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr_q  <= '0;
      fetch_other_q <= '0;
      held_first    <= 1'b0;
      held_tb_pre   <= 1'b0;
    end else begin
      fetch_addr_q  <= fetch_first ? fetch_first_addr : (tb_read_pre ? fetch_tb_addr : fetch_seq_addr);
      fetch_other_q <= tb_read_pre ? fetch_seq_addr : fetch_used_addr;
      held_first    <= fetch_first;
      held_tb_pre   <= tb_read_pre;
    end
  end

  // The line after the fetch address goes to the tag compare as well. Each candidate gets
  // its own increment, so that the slice cycle's select comes after the adders.
  logic [23:0] fetch_addr_next_line;
  logic [23:0] fetch_other_next_line;
  logic [23:0] early_next_line;

  assign fetch_addr_next_line  = fetch_addr_q[29:6] + 24'd1;
  assign fetch_other_next_line = fetch_other_q[29:6] + 24'd1;
  assign early_next_line       = early_target[29:6] + 24'd1;

  always_comb begin
    if (held_first) begin
      fetch_addr      = fetch_addr_q;
      fetch_next_line = fetch_addr_next_line;
    end else if (read_early_load) begin
      fetch_addr      = read_next_use ? fetch_other_q : early_target;
      fetch_next_line = read_next_use ? fetch_other_next_line : early_next_line;
    end else if (read_early_record && held_tb_pre) begin
      fetch_addr      = fetch_other_q;
      fetch_next_line = fetch_other_next_line;
    end else begin
      fetch_addr      = fetch_addr_q;
      fetch_next_line = fetch_addr_next_line;
    end
  end

  // -------------------------------------------------------------------------------------
  // read stage

  logic read_keep;
  logic read_valid_q;
  logic held_read_drop;

  // A read for the target buffer survives a switch to it and lands in the queue, even when
  // a new target takes over the buffer in the same cycle. A read for the buffer that the
  // read in the read stage replaces by its early target is dropped in the slice cycle.
  always_comb begin
    if (fetch_ahead) begin
      read_keep = ahead_keep;
    end else if (!fetch_target) begin
      read_keep = !queue_flush;
    end else if (switch_hit) begin
      read_keep = !(stop_all || restart);
    end else begin
      read_keep = !(tb_kill || tb_request);
    end
  end

  // A read ahead lands only while the buffer still holds its address, since the switch
  // that kept it may have dropped its branch or given the buffer another target.
  assign read_valid = read_valid_q && !(held_read_drop && read_replace)
                      && (!read_fetch_ahead || (tb_active_q && (tb_target_q == read_addr)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q     <= 1'b0;
      held_read_drop   <= 1'b0;
      read_target      <= 1'b0;
      read_fetch_ahead <= 1'b0;
      read_entry       <= '0;
      read_addr        <= '0;
      read_packet_next <= '0;
      read_slots       <= '0;
      read_path        <= 1'b0;
    end else begin
      read_valid_q   <= fetch_valid && read_issued && read_keep;
      held_read_drop <= fetch_valid && read_issued && !fetch_ahead && fetch_target && !switch_hit
                        && !tb_kill && !tb_request;
      if (fetch_valid && read_issued) begin
        read_target      <= fetch_ahead || (fetch_target && !switch_hit);
        read_fetch_ahead <= fetch_ahead;
        if (fetch_ahead) begin
          read_entry <= queue_map[2];
        end else begin
          read_entry <= fetch_target ? tb_map[tb_count[0]] : seq_entry;
        end
        read_addr        <= fetch_addr;
        read_packet_next <= fetch_addr[29:3] + 27'd1;
        read_slots       <= read_slot_valid;
        read_path        <= fetch_path;
      end
    end
  end

  // Whether the read that lands this cycle still belongs to its stream. Data is written
  // whatever the answer, since only the valid bits make it visible, so the late decisions
  // of this cycle reach 48 flops and not the whole entry array.
  logic land_keep;

  always_comb begin
    if (!read_valid) begin
      land_keep = 1'b0;
    end else if (!read_target) begin
      land_keep = !queue_flush;
    end else if (switch_hit) begin
      land_keep = !(stop_all || restart);
    end else begin
      land_keep = !(tb_kill || tb_request);
    end
  end

  // -------------------------------------------------------------------------------------
  // entries

  logic [ENTRIES-1:0] in_queue;
  logic [ENTRIES-1:0] in_tb;
  logic [ENTRIES-1:0] released;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      in_queue[k] = 1'b0;
      in_tb[k]    = (tb_map[0] == 3'(k)) || (tb_map[1] == 3'(k));
      released[k] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (queue_map[q] == 3'(k)) begin
          in_queue[k] = 1'b1;
          if ((pop && (q == 0)) || (switch_queue && (2'(q) < queue_distance[4:3]))) begin
            released[k] = 1'b1;
          end
        end
      end
      if (in_queue[k] && queue_flush) begin
        released[k] = 1'b1;
      end
      if (in_tb[k] && !switch_hit && (tb_kill || tb_request)) begin
        released[k] = 1'b1;
      end
    end
  end

  // The buffer's entries are released in the slice cycle when the read's early target
  // replaces the buffer. A read that lands in an entry released in the same cycle leaves
  // it empty, since the decoder has finished with that entry or skipped it.
  logic [ENTRIES-1:0]      held_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      held_release  <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (released[k]) begin
          entry_valid_q[k] <= 8'd0;
        end else if (land_keep && (read_entry == 3'(k))) begin
          entry_valid_q[k] <= entry_valid[k] | read_slots;
        end else begin
          entry_valid_q[k] <= entry_valid[k];
        end
        held_release[k] <= in_tb[k] && !switch_hit && !tb_kill && !tb_request;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_valid[k] = (held_release[k] && read_replace) ? 8'd0 : entry_valid_q[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_write[k]) begin
        for (int j = 0; j < 8; j++) begin
          if (read_slots[j]) begin
            entry_p[k][j]        <= read_p[j];
            entry_branch[k][j]   <= read_branch[j];
            entry_indirect[k][j] <= read_indirect[j];
            entry_pred[k][j]     <= read_pred[j];
            entry_nop[k][j]      <= read_nop[j];
            entry_sploop[k][j]   <= read_sploop[j];
            entry_count[k][j]    <= read_count[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_write[k] = read_valid && (read_entry == 3'(k));
    end
  end

  // -------------------------------------------------------------------------------------
  // queue and target buffer pointers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_map   <= {3'd3, 3'd2, 3'd1, 3'd0};
      tb_map      <= {3'd5, 3'd4};
      queue_count <= '0;
      queue_addr  <= '0;
      offset      <= '0;
      seq_addr    <= '0;
      seq_partial <= 1'b0;
    end else if (stop_all || restart) begin
      queue_count <= '0;
      queue_addr  <= restart_addr;
      offset      <= '0;
      seq_addr    <= restart_addr;
      seq_partial <= 1'b0;
    end else if (switch_hit) begin
      queue_map   <= {queue_map[1], queue_map[0], tb_map[1], tb_map[0]};
      tb_map      <= {queue_map[3], queue_map[2]};
      queue_count <= {1'b0, tb_count_after};
      queue_addr  <= go_replace ? vector_addr : switch_target;
      offset      <= '0;
      seq_addr    <= tb_seq_addr_after;
      seq_partial <= tb_partial_after;
    end else begin
      queue_count <= count_after;
      seq_addr    <= seq_addr_after;
      seq_partial <= seq_partial_after;
      if (go_packet) begin
        offset <= offset_sum[2:0];
      end
      if (pop) begin
        queue_map  <= {queue_map[0], queue_map[3], queue_map[2], queue_map[1]};
        queue_addr <= queue_addr + 30'd8;
      end
      if (switch_queue) begin
        for (int q = 0; q < 4; q++) begin
          queue_map[q] <= queue_map[2'(q) + queue_distance[4:3]];
        end
        queue_count <= count_after - {1'b0, queue_distance[4:3]};
        queue_addr  <= queue_addr + {25'd0, queue_distance[4:3], 3'd0};
        offset      <= queue_distance[2:0];
      end
    end
  end

  // Target buffer. The registers take what this cycle decides without the read's early
  // load and early record. The slice cycle then forms what the read cycle would have
  // loaded: the read's early target itself (through tb_from_read), the waiting target
  // when it is used at a switch, or the read's branch address. The waiting target and
  // its branch address of the read cycle are still in next_target_r and next_branch_q.
  logic        tb_active_q;
  logic [29:0] tb_target_q;
  logic [29:0] tb_seq_addr_q;
  logic [1:0]  tb_count_q;
  logic        tb_done_q;
  logic        tb_partial_q;
  logic        tb_hold_q;
  logic        tb_guess_q;
  logic [29:0] tb_branch_q;
  logic        held_kill;
  logic        held_request;
  logic        held_want;
  logic        held_late;
  logic        held_chain;
  logic        held_target_next;
  logic        held_seq_addr_next;
  logic        tb_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_active_q   <= 1'b0;
      tb_target_q   <= '0;
      tb_count_q    <= '0;
      tb_done_q     <= 1'b0;
      tb_partial_q  <= 1'b0;
      tb_seq_addr_q <= '0;
      tb_hold_q     <= 1'b0;
      tb_guess_q    <= 1'b0;
      tb_branch_q   <= '0;
    end else if (tb_kill) begin
      tb_active_q   <= 1'b0;
      tb_target_q   <= tb_target;
      tb_count_q    <= tb_count;
      tb_done_q     <= tb_done;
      tb_partial_q  <= tb_partial;
      tb_seq_addr_q <= tb_seq_addr;
      tb_hold_q     <= tb_hold;
      tb_guess_q    <= tb_guess;
      tb_branch_q   <= tb_branch;
    end else if (tb_request) begin
      tb_active_q   <= 1'b1;
      tb_target_q   <= tb_request_addr;
      tb_seq_addr_q <= chain ? flight_target[1] + 30'd8 : next_chain ? vector_on : tb_request_addr;
      tb_count_q    <= {1'b0, chain_any};
      tb_done_q     <= 1'b0;
      tb_partial_q  <= 1'b0;
      tb_hold_q     <= tb_hold;
      tb_guess_q    <= !want_load;
      tb_branch_q   <= seq_late ? next_branch : late_branch;
    end else if (switch_hit || ((tb_stale || tb_dead) && !tb_read_load)) begin
      tb_active_q   <= 1'b0;
      tb_target_q   <= tb_target;
      tb_count_q    <= tb_count;
      tb_done_q     <= tb_done;
      tb_partial_q  <= tb_partial;
      tb_seq_addr_q <= tb_seq_addr;
      tb_hold_q     <= tb_hold;
      tb_guess_q    <= tb_guess;
      tb_branch_q   <= tb_branch;
    end else begin
      tb_active_q   <= tb_active;
      tb_target_q   <= tb_target;
      tb_count_q    <= tb_count_after;
      tb_done_q     <= tb_done_after;
      tb_partial_q  <= tb_partial_after;
      tb_seq_addr_q <= tb_seq_addr_after;
      tb_hold_q     <= tb_hold && !tb_read_load;
      tb_guess_q    <= tb_guess;
      tb_branch_q   <= tb_branch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_kill          <= 1'b0;
      held_request       <= 1'b0;
      held_want          <= 1'b0;
      held_late          <= 1'b0;
      held_chain         <= 1'b0;
      held_target_next   <= 1'b0;
      held_seq_addr_next <= 1'b0;
    end else begin
      held_kill          <= tb_kill;
      held_request       <= tb_request;
      held_want          <= want_load;
      held_late          <= late_any;
      held_chain         <= chain_any;
      held_target_next   <= !want_load && !seq_late;
      held_seq_addr_next <= !want_load && !seq_late && !chain;
    end
  end

  // the buffer taken by the read's early target or by the waiting target alone
  assign tb_late = !held_kill && !held_request && read_replace;

  always_comb begin
    tb_active    = tb_active_q || tb_late;
    tb_from_read = tb_late && !read_next_use;
    tb_count     = tb_late ? {1'b0, held_chain} : tb_count_q;
    tb_done      = tb_done_q && !tb_late;
    tb_partial   = tb_partial_q && !tb_late;
    tb_guess     = tb_guess_q || tb_late;
    tb_hold      = (!held_kill && (held_request || read_replace)) ? (!held_want && !read_early_load) : tb_hold_q;
    tb_target_r  = (!held_kill && read_next_use && (held_request ? held_target_next : read_replace))
                   ? next_target_r : tb_target_q;
    tb_seq_addr_r = (!held_kill && read_next_use && (held_request ? held_seq_addr_next : read_replace))
                    ? next_target_r : tb_seq_addr_q;
    if (held_kill || !(held_request || read_replace)) begin
      tb_branch = tb_branch_q;
    end else if (held_request && held_late) begin
      tb_branch = read_next_use ? next_branch_q : tb_branch_q;
    end else begin
      tb_branch = read_next_use ? next_branch_q : early_address;
    end
  end

  // What the last read of each stream leaves open for the next one. The slice cycle forms
  // it from the read's selects where the read cycle would have taken it.
  logic seq_stop_last_q;
  logic seq_open_branch_q;
  logic tb_stop_last_q;
  logic tb_open_branch_q;
  logic held_seq_open;

  // At a switch the buffer's stream goes on as the sequential one, and so does its record
  // of the open packet. A read in flight for the buffer lands in the queue and must find
  // the buffer's record there, or the first branch of its packet is never taken early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_stop_last_q   <= 1'b0;
      seq_open_branch_q <= 1'b1;
      tb_stop_last_q    <= 1'b0;
      tb_open_branch_q  <= 1'b1;
      held_seq_open     <= 1'b0;
    end else begin
      seq_stop_last_q   <= switch_hit ? tb_stop_last : seq_stop_last;
      seq_open_branch_q <= switch_hit ? tb_open_branch : seq_open_branch;
      tb_stop_last_q    <= tb_stop_last;
      tb_open_branch_q  <= tb_open_branch;
      held_seq_open     <= read_valid && (switch_hit ? read_target : !read_target);
    end
  end

  assign seq_stop_last   = held_seq_open ? slice_stop_last : seq_stop_last_q;
  assign seq_open_branch = held_seq_open ? slice_open : seq_open_branch_q;
  assign tb_stop_last    = held_tb_read ? slice_stop_last : tb_stop_last_q;
  assign tb_open_branch  = held_tb_read ? slice_open : tb_open_branch_q;

  // -------------------------------------------------------------------------------------
  // branches in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count     <= '0;
      flight_remaining <= '0;
      flight_target    <= '0;
      flight_indirect  <= '0;
      flight_stamp     <= '0;
    end else if (stop_all || redirect_valid || go_replace || loc_switch) begin
      flight_count <= '0;
    end else if (go_packet) begin
      logic [2:0] kept;
      kept = flight_count - {2'd0, flight_switch};
      for (int i = 0; i < FLIGHT; i++) begin
        int source;
        source = flight_switch ? i + 1 : i;
        if (source < FLIGHT) begin
          flight_remaining[i] <= flight_remaining[source] - elapsed;
          flight_target[i]    <= flight_target[source];
          flight_indirect[i]  <= flight_indirect[source];
          flight_stamp[i]     <= flight_stamp[source];
        end
        if (branch_taken && !own_switch && (3'(i) == kept)) begin
          flight_remaining[i] <= 3'd6 - elapsed;
          flight_target[i]    <= branch_target;
          flight_indirect[i]  <= branch_indirect;
          flight_stamp[i]     <= la_target_stamp;
        end
      end
      flight_count <= kept + {2'd0, branch_taken && !own_switch};
    end
  end

  // -------------------------------------------------------------------------------------
  // tracking, location and loop state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking     <= 1'b0;
      atom_held    <= 1'b0;
      uses_pending <= '0;
      loc_active   <= 1'b0;
      loc_left     <= '0;
      loop_active  <= 1'b0;
      loop_left    <= '0;
      loop_replay  <= '0;
      replace_early <= 1'b0;
    end else if (stop_now || go_error) begin
      tracking     <= 1'b0;
      atom_held    <= 1'b0;
      uses_pending <= '0;
      loc_active   <= 1'b0;
      loop_active  <= 1'b0;
      replace_early <= 1'b0;
    end else if (redirect_valid) begin
      tracking     <= 1'b1;
      atom_held    <= 1'b0;
      uses_pending <= '0;
      loc_active   <= 1'b0;
      loop_active  <= 1'b0;
      replace_early <= 1'b0;
    end else begin
      if (go_skip) begin
        replace_early <= 1'b0;
      end
      if (loc_one) begin
        replace_early <= 1'b1;
      end
      if (go_hold_atom) begin
        atom_held    <= 1'b1;
        uses_pending <= uses_pending + 2'd1;
      end
      if (go_location) begin
        loc_active   <= 1'b1;
        loc_left     <= la_header - (go_packet ? 28'd2 : 28'd1);
        uses_pending <= uses_pending + 2'd1;
      end
      if (go_replace) begin
        loc_active   <= 1'b0;
        loop_active  <= 1'b0;
        atom_held    <= 1'b0;
        uses_pending <= '0;
      end
      if (loc_switch) begin
        loc_active  <= 1'b0;
        loop_active <= 1'b0;
      end
      if (go_packet) begin
        atom_held    <= 1'b0;
        uses_pending <= '0;
        if (loc_active) begin
          loc_left <= loop_end ? loc_after - {12'd0, replay_count} : loc_after;
        end
        if (ep_sploop && !loc_one) begin
          loop_active <= 1'b1;
          loop_left   <= loop_body;
          loop_replay <= 16'(loop_runs - 12'd1) * 16'(loop_body);
        end else if (loop_active) begin
          loop_left <= loop_left - 4'd1;
          if (loop_end) begin
            loop_active <= 1'b0;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------------------
  // events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid       <= 1'b0;
      event_kind        <= EVENT_PACKET;
      event_addr        <= '0;
      event_length      <= '0;
      event_end         <= 1'b0;
      event_reason      <= REASON_BRANCH;
      event_stamp       <= '0;
      event_stamp_valid <= 1'b0;
      event_uses        <= '0;
      event_sploop      <= 1'b0;
      event_loop_length <= '0;
      event_loop_last   <= 1'b0;
      event_loop_replay <= '0;
      event_far         <= 1'b0;
    end else if (stop_now) begin
      event_valid <= 1'b0;
    end else if (go_packet) begin
      event_valid       <= 1'b1;
      event_kind        <= EVENT_PACKET;
      event_addr        <= ep_addr;
      event_length      <= ep_length;
      event_end         <= go_switch || (loop_end && (replay_count != 16'd0));
      event_stamp       <= switch_stamp;
      event_stamp_valid <= loc_switch || (go_switch && switch_indirect);
      event_uses        <= uses_pending + {1'b0, take_packet || loc_switch} + {1'b0, go_location}
                           + {1'b0, go_pair} + {loc_one, 1'b0};
      if (loc_switch) begin
        event_reason <= vector_sync ? REASON_SYNC : REASON_EXCEPTION;
      end else if (go_switch) begin
        event_reason <= switch_indirect ? REASON_INDIRECT : REASON_BRANCH;
      end else begin
        event_reason <= REASON_LOOP;
      end
      event_sploop      <= ep_sploop && !loc_one;
      event_loop_length <= loop_body;
      event_loop_last   <= loop_end;
      event_loop_replay <= replay_count;
      event_far         <= loop_end && (replay_count > 16'd4);
    end else if (go_replace) begin
      event_valid       <= 1'b1;
      event_kind        <= EVENT_REPLACE;
      event_addr        <= vector_addr;
      event_length      <= '0;
      event_end         <= 1'b1;
      event_reason      <= vector_sync ? REASON_SYNC : REASON_EXCEPTION;
      event_stamp       <= vector_stamp;
      event_stamp_valid <= 1'b1;
      event_uses        <= uses_pending + 2'd1 + {1'b0, replace_behind};
      event_sploop      <= 1'b0;
      event_loop_last   <= 1'b0;
      event_far         <= 1'b0;
    end else if (go_error) begin
      event_valid       <= 1'b1;
      event_kind        <= EVENT_ERROR;
      event_addr        <= ep_addr;
      event_length      <= '0;
      event_end         <= 1'b1;
      event_reason      <= REASON_ERROR;
      event_stamp_valid <= 1'b0;
      event_uses        <= uses_pending;
      event_sploop      <= 1'b0;
      event_loop_last   <= 1'b0;
      event_far         <= 1'b0;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------------------
  // lookahead handshake, status and clock enable

  logic vector_read;

  assign vector_read     = tracking && vector_pending;
  assign decoder_la_take = (go_packet && (take_packet || loc_switch)) || go_hold_atom || go_location
                           || go_replace || go_skip;
  assign decoder_la_read = decoder_la_take || vector_read;
  assign la_next_read    = vector_behind || loc_pair || replace_behind || want_vector_early || loc_one
                           || vector_ahead;
  assign la_next_take    = go_pair || loc_pair || replace_behind || loc_one;
  assign la_head_read    = ahead_head || head_switch || head_now;

  assign decoder_tracking = tracking;

  // Only the compare is combinational. Beside the fetch queue, window and target buffer,
  // the terms cover branches and a location still to be served, an event not yet taken
  // and the commands, all from registers. The read stage and the buffer enter through
  // their registers, which hold them without the read's early target, and the valid
  // slice read register covers the difference. The slice term also opens the cache gate.
  // The gate stays open during reset so that every flop is reset by a clock edge as well.
  // A packet at the lookahead opens it while tracking, since some packets are decided with
  // no instruction at hand (an unusable packet, a location of 1 with its exception or sync).
  assign decoder_clock_enable = !rst_n || cache_hit || read_valid_q || slice_valid || (queue_count != 3'd0)
                                || tb_active_q || (held_gate && held_use) || (flight_count != 3'd0)
                                || loc_active || redirect_valid || (tracking && la_valid) || event_valid
                                || cmd_resync || cmd_invalidate || trace_restart;
  assign slice_clock_enable   = slice_valid;

endmodule
