// Trace ingest. Trace words cross from TRC_CLK into CORE_CLK through a flop FIFO
// whose pointers are Gray coded. Two parsers read the FIFO in trace order: the
// lookahead presents the next whole packet and the one after it to the tracking, and
// the retire parser follows one use at a time and frees a packet's words after its
// last use.
module trd_ingest
  import trd_pkg::*;
#(
  parameter int INGEST_DEPTH = 32,
  localparam int CODE_WIDTH = $clog2(2 * INGEST_DEPTH),
  localparam int ADDRESS_WIDTH = $clog2(INGEST_DEPTH)
) (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        trc_clk,
  input  logic        core_rst_n,
  input  logic        trc_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [31:0] trace_data,
  input  logic        trace_valid,
  output logic        trace_ready,

  output logic        la_valid,
  output logic [3:0]  la_type,
  output logic [27:0] la_header,
  output logic [31:0] la_payload,
  output logic        la_atom,
  output logic        la_atom_last,
  output logic [7:0]  la_stamp,
  input  logic        la_read,
  input  logic        la_take,

  output logic        la_next_valid,
  output logic [3:0]  la_next_type,
  output logic [31:0] la_next_payload,
  output logic [7:0]  la_next_stamp,
  output logic        la_next_vector,
  output logic [1:0]  la_next_count,
  output logic        la_next_sync,
  output logic        la_head_plain,
  output logic        la_head_settled,
  output logic        la_head_vector,
  output logic [1:0]  la_head_count,
  output logic [29:0] la_head_target,
  input  logic        la_head_read,
  input  logic        la_next_read,
  input  logic        la_next_take,

  input  logic        rt_event,
  input  logic        rt_flush,

  input  logic [7:0]  cycle_count,
  output logic        trace_restart,
  output logic        ingest_clock_enable
);

  localparam int OFFSET = (1 << (CODE_WIDTH - 1)) - INGEST_DEPTH;
  localparam logic [CODE_WIDTH-1:0] START_CODE = CODE_WIDTH'(OFFSET ^ (OFFSET >> 1));
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(INGEST_DEPTH - 1);
  localparam logic [ADDRESS_WIDTH:0] FULL = (ADDRESS_WIDTH + 1)'(INGEST_DEPTH);

  typedef struct packed {
    logic                     lap;
    logic [ADDRESS_WIDTH-1:0] address;
  } position_t;

  function automatic position_t step(input position_t from);
    step = from;
    if (from.address == LAST_ADDRESS) begin
      step.address = '0;
      step.lap = ~from.lap;
    end else begin
      step.address = from.address + 1'b1;
    end
  endfunction

  // words from behind to ahead, 0 to INGEST_DEPTH
  function automatic logic [ADDRESS_WIDTH:0] distance(input position_t ahead, input position_t behind);
    if (ahead.lap == behind.lap) begin
      distance = {1'b0, ahead.address} - {1'b0, behind.address};
    end else begin
      distance = FULL + {1'b0, ahead.address} - {1'b0, behind.address};
    end
  endfunction

  function automatic logic two_words(input logic [3:0] packet_type);
    two_words = packet_type == PKT_SYNC || packet_type == PKT_INDIRECT || packet_type == PKT_LOOP || packet_type == PKT_EXCEPTION;
  endfunction

  // Resets
  // Either port reset clears both sides of the FIFO. The write side opens
  // trace_ready only once it has seen the read side released. Toward the tracking
  // the read side is cleared by trace_restart on the CORE_CLK edge that drops the
  // tracking, and held clear while it stays high, so that trc_rst_n never changes
  // the lookahead or a gate enable between edges. Only the release flag and the
  // free pointer, which the tracking does not see, take trc_rst_n asynchronously.
  logic fifo_arst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic read_open_q;
  logic read_released_sync;
  logic read_released_q;

  assign fifo_arst_n = core_rst_n & trc_rst_n;

  reset_sync u_write_reset (
    .clk       (trc_clk),
    .arst_n    (fifo_arst_n),
    .test_mode (test_mode),
    .rst_n     (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (core_clk),
    .arst_n    (fifo_arst_n),
    .test_mode (test_mode),
    .rst_n     (read_rst_n)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_open_q <= 1'b0;
    end else begin
      read_open_q <= 1'b1;
    end
  end

  sync_2ff u_read_released_sync (
    .clk   (trc_clk),
    .rst_n (write_rst_n),
    .d     (read_open_q),
    .q     (read_released_sync)
  );

  always_ff @(posedge trc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_released_q <= 1'b0;
    end else begin
      read_released_q <= read_released_sync;
    end
  end

  // Restart request to the tracking
  sync_2ff #(.RESET_VALUE(1'b1)) u_restart_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (~(trc_rst_n | test_mode)),
    .q     (trace_restart)
  );

  // Write side
  logic [31:0]             words [INGEST_DEPTH];
  logic [31:0]             staged_data_q;
  logic                    staged_valid_q;
  logic                    trace_ready_q;
  logic                    accept;
  position_t               write_position;
  logic [CODE_WIDTH-1:0]   write_code;
  logic [CODE_WIDTH-1:0]   free_code_sync;
  position_t               free_seen;
  logic [ADDRESS_WIDTH:0]  write_used;
  position_t               free_position;
  logic [CODE_WIDTH-1:0]   free_code;

  assign accept = trace_valid & trace_ready_q;
  assign trace_ready = trace_ready_q;

  // Idle words are dropped here, so that padding never holds an entry behind a
  // branch in flight. The framing bit keeps a second word with a zero type field.
  logic second_word_due_q;
  logic idle_word;

  assign idle_word = !second_word_due_q && trace_data[31:28] == PKT_IDLE;

  always_ff @(posedge trc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      second_word_due_q <= 1'b0;
    end else if (accept) begin
      second_word_due_q <= !second_word_due_q && two_words(trace_data[31:28]);
    end
  end

  always_ff @(posedge trc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      staged_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= accept && !idle_word;
    end
  end

  always_ff @(posedge trc_clk) begin
    if (accept) begin
      staged_data_q <= trace_data;
    end
  end

  gray_pointer #(.DEPTH(INGEST_DEPTH)) u_write_pointer (
    .clk     (trc_clk),
    .rst_n   (write_rst_n),
    .advance (staged_valid_q),
    .lap     (write_position.lap),
    .address (write_position.address),
    .code    (write_code)
  );

  always_ff @(posedge trc_clk) begin
    if (staged_valid_q) begin
      words[write_position.address] <= staged_data_q;
    end
  end

  sync_2ff #(.WIDTH(CODE_WIDTH), .RESET_VALUE(START_CODE)) u_free_sync (
    .clk   (trc_clk),
    .rst_n (write_rst_n),
    .d     (free_code),
    .q     (free_code_sync)
  );

  gray_decode #(.DEPTH(INGEST_DEPTH)) u_free_decode (
    .code    (free_code_sync),
    .lap     (free_seen.lap),
    .address (free_seen.address)
  );

  // The staged word counts as used, so a word taken now still finds room.
  assign write_used = distance(write_position, free_seen) + (ADDRESS_WIDTH + 1)'(staged_valid_q);

  always_ff @(posedge trc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      trace_ready_q <= 1'b0;
    end else begin
      trace_ready_q <= read_released_q && (write_used + (ADDRESS_WIDTH + 1)'(accept)) < FULL;
    end
  end

  // Write pointer into CORE_CLK
  logic [CODE_WIDTH-1:0] write_code_sync;
  position_t             write_sync;
  position_t             written_q;
  logic                  words_waiting_q;

  // Not cleared by trc_rst_n. The write side's reset can move the code by more than
  // one bit, and the parser stays cleared until the synchronizer has settled on it.
  sync_2ff #(.WIDTH(CODE_WIDTH), .RESET_VALUE(START_CODE)) u_write_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (write_code),
    .q     (write_code_sync)
  );

  gray_decode #(.DEPTH(INGEST_DEPTH)) u_write_decode (
    .code    (write_code_sync),
    .lap     (write_sync.lap),
    .address (write_sync.address)
  );

  // Lookahead parser
  // The parser fills two stages, the packet at the lookahead and the one behind it.
  // A packet parsed while the lookahead is empty goes straight to the lookahead.
  position_t              scan_q;
  position_t              scan_next;
  position_t              scan_plus_one;
  logic [ADDRESS_WIDTH:0] available;
  logic [31:0]            first_word;
  logic [31:0]            second_word;
  logic [3:0]             first_type;
  logic                   first_two_words;
  logic                   la_valid_q;
  logic                   la_valid_next;
  position_t              la_start_q;
  position_t              la_start_next;
  logic [3:0]             la_type_q;
  logic [27:0]            la_header_q;
  logic [31:0]            la_payload_q;
  logic [4:0]             atom_index_q;
  logic [4:0]             atom_index_next;
  logic [4:0]             atom_count;
  logic [31:0]            atoms;
  logic                   stamped_q;
  logic [7:0]             stamp_q;
  logic                   used_up;
  logic                   consume;
  logic                   open;
  logic                   load;
  logic                   skip;

  logic                   behind_valid_q;
  position_t              behind_start_q;
  logic [3:0]             behind_type_q;
  logic [27:0]            behind_header_q;
  logic [31:0]            behind_payload_q;
  logic                   behind_stamped_q;
  logic [7:0]             behind_stamp_q;
  logic [7:0]             behind_stamp;
  logic                   behind_read;
  logic                   advance;
  logic                   consume_both;
  logic                   to_lookahead;
  logic                   to_behind;
  logic                   load_lookahead;
  logic                   load_behind;
  logic                   behind_vector_q;
  logic                   peek;
  logic                   inherit;
  logic                   behind_sync_q;
  logic [31:0]            third_word;
  logic [31:0]            head_word;
  logic                   head_there;
  logic                   head_usable;
  logic                   head_plain_q;
  logic                   head_settled_q;
  logic                   head_vector_q;
  logic [1:0]             head_count_q;
  logic [29:0]            head_target_q;
  logic                   head_stamped_q;
  logic [7:0]             head_stamp_q;
  logic [7:0]             head_stamp;
  logic                   head_inherit;

  assign available = distance(written_q, scan_q);
  assign scan_plus_one = step(scan_q);
  assign first_word = words[scan_q.address];
  assign second_word = words[scan_plus_one.address];
  assign first_type = first_word[31:28];
  assign first_two_words = two_words(first_type);

  // An atom count outside 1 to 23 is unexpected, and one take passes the packet.
  assign atom_count = la_header_q[27:23];
  assign used_up = la_type_q != PKT_ATOMS || atom_count == 5'd0 || atom_count > 5'd23 || atom_index_q == atom_count - 1'b1;

  assign consume = la_valid_q & la_take & used_up;
  assign open = ~la_valid_q | consume;
  assign consume_both = consume & behind_valid_q & la_next_take;
  assign advance = open & behind_valid_q & ~consume_both;
  assign to_lookahead = open & (~behind_valid_q | consume_both);
  assign to_behind = behind_valid_q ? open & ~consume_both : la_valid_q & ~consume;
  assign skip = (to_lookahead | to_behind) && available != '0 && first_type == PKT_IDLE;
  assign load = (to_lookahead | to_behind) && first_type != PKT_IDLE && (first_two_words ? available >= 2 : available != '0);
  assign load_lookahead = load & to_lookahead;
  assign load_behind = load & to_behind;
  assign behind_read = behind_valid_q & la_next_read;
  assign behind_stamp = behind_stamped_q ? behind_stamp_q : cycle_count;

  // A location behind the lookahead shows the vector of the exception or sync that follows
  // it in the FIFO, in its own unused payload, so that the vector can be fetched a packet
  // earlier. A read of it there is the first read of that exception or sync, whose stamp
  // then moves with it when it is parsed.
  assign peek = behind_valid_q && !advance && !consume_both && (behind_type_q == PKT_LOCATION)
                && !behind_vector_q && (available >= 2)
                && ((first_type == PKT_EXCEPTION) || (first_type == PKT_SYNC));
  assign inherit = advance && behind_vector_q && (behind_stamped_q || behind_read);

  // The decoder may decode at a vector in the cycle it takes the exception or sync whose
  // vector it read early, but only when the packet after it is known, is no location and
  // can be used by some event. An unusable packet must stop the tracking at that first
  // packet. The packet is not parsed yet, and its word through the read multiplexer would
  // come too late for the decode decision, so the word at the next head is judged here.
  assign third_word = words[step(scan_plus_one).address];

  always_comb begin
    if (load && first_two_words) begin
      head_word  = third_word;
      head_there = available >= 3;
    end else if (load || skip) begin
      head_word  = second_word;
      head_there = available >= 2;
    end else begin
      head_word  = first_word;
      head_there = available != '0;
    end
    case (head_word[31:28])
      PKT_ATOMS:    head_usable = (head_word[27:23] != 5'd0) && (head_word[27:23] <= 5'd23);
      PKT_INDIRECT: head_usable = 1'b1;
      PKT_LOOP:     head_usable = (head_word[27:24] != 4'd0) && (head_word[27:24] <= 4'd14)
                                  && (head_word[23:12] != 12'd0);
      default:      head_usable = 1'b0;
    endcase
  end

  // A predicated indirect branch that takes both stages switches at the end of its packet
  // only when the packet at the head is known and is no location of 1, which would name
  // the packet after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_plain_q   <= 1'b0;
      head_settled_q <= 1'b0;
    end else if (trace_restart) begin
      head_plain_q   <= 1'b0;
      head_settled_q <= 1'b0;
    end else begin
      head_plain_q   <= head_there && head_usable;
      head_settled_q <= head_there && (head_word[31:28] != PKT_IDLE)
                        && !((head_word[31:28] == PKT_LOCATION) && (head_word[27:0] == 28'd1));
    end
  end

  // While both stages are full, a location of 3 or less at the FIFO head also shows the
  // vector of the exception or sync behind it, from the third word. A predicated indirect
  // branch that takes both stages at once then has the vector a cycle before the location
  // is parsed, and two cycles before the exception or sync is. The decoder's read of it
  // is the first read of that packet, and the stamp waits here until the packet is parsed.
  assign head_stamp   = head_stamped_q ? head_stamp_q : cycle_count;
  assign head_inherit = load && ((first_type == PKT_EXCEPTION) || (first_type == PKT_SYNC))
                        && (head_stamped_q || (head_vector_q && la_head_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_vector_q  <= 1'b0;
      head_stamped_q <= 1'b0;
    end else if (trace_restart) begin
      head_vector_q  <= 1'b0;
      head_stamped_q <= 1'b0;
    end else begin
      head_vector_q <= la_valid_q && behind_valid_q && (available >= 3)
                       && (first_type == PKT_LOCATION) && (first_word[27:2] == 26'd0)
                       && (first_word[1:0] != 2'd0)
                       && ((second_word[31:28] == PKT_EXCEPTION) || (second_word[31:28] == PKT_SYNC));
      if (load && (first_type != PKT_LOCATION)) begin
        head_stamped_q <= 1'b0;
      end else if (head_vector_q && la_head_read) begin
        head_stamped_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_count_q  <= first_word[1:0];
    head_target_q <= third_word[31:2];
    if (head_vector_q && la_head_read && !head_stamped_q) begin
      head_stamp_q <= cycle_count;
    end
  end

  always_comb begin
    scan_next = scan_q;
    la_valid_next = la_valid_q & ~consume;
    la_start_next = la_start_q;
    atom_index_next = atom_index_q;
    if (skip) begin
      scan_next = scan_plus_one;
    end else if (load) begin
      scan_next = first_two_words ? step(scan_plus_one) : scan_plus_one;
    end
    if (advance) begin
      la_valid_next = 1'b1;
      la_start_next = behind_start_q;
      atom_index_next = '0;
    end else if (load_lookahead) begin
      la_valid_next = 1'b1;
      la_start_next = scan_q;
      atom_index_next = '0;
    end else if (la_valid_q && la_take && !used_up) begin
      atom_index_next = atom_index_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= '0;
      la_valid_q <= 1'b0;
      la_start_q <= '0;
      atom_index_q <= '0;
      stamped_q <= 1'b0;
      behind_valid_q <= 1'b0;
      behind_start_q <= '0;
      behind_stamped_q <= 1'b0;
      behind_vector_q <= 1'b0;
      behind_sync_q <= 1'b0;
    end else if (trace_restart) begin
      scan_q <= '0;
      la_valid_q <= 1'b0;
      la_start_q <= '0;
      atom_index_q <= '0;
      stamped_q <= 1'b0;
      behind_valid_q <= 1'b0;
      behind_start_q <= '0;
      behind_stamped_q <= 1'b0;
      behind_vector_q <= 1'b0;
      behind_sync_q <= 1'b0;
    end else begin
      scan_q <= scan_next;
      la_valid_q <= la_valid_next;
      la_start_q <= la_start_next;
      atom_index_q <= atom_index_next;
      if (advance) begin
        stamped_q <= behind_stamped_q | behind_read;
      end else if (load_lookahead) begin
        stamped_q <= head_inherit;
      end else if (la_valid_q && la_read) begin
        stamped_q <= 1'b1;
      end
      behind_valid_q <= load_behind | (behind_valid_q & ~advance & ~consume_both);
      if (load_behind) begin
        behind_start_q <= scan_q;
        behind_stamped_q <= inherit || head_inherit;
        behind_vector_q <= 1'b0;
      end else begin
        if (behind_read) begin
          behind_stamped_q <= 1'b1;
        end
        if (peek) begin
          behind_vector_q <= 1'b1;
          behind_sync_q <= first_type == PKT_SYNC;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      la_type_q <= behind_type_q;
      la_header_q <= behind_header_q;
      la_payload_q <= behind_payload_q;
      stamp_q <= behind_stamp;
    end else if (load_lookahead) begin
      la_type_q <= first_type;
      la_header_q <= first_word[27:0];
      la_payload_q <= first_two_words ? second_word : '0;
      stamp_q <= head_stamp;
    end else if (la_valid_q && la_read && !stamped_q) begin
      stamp_q <= cycle_count;
    end
    if (load_behind) begin
      behind_type_q <= first_type;
      behind_header_q <= first_word[27:0];
      behind_payload_q <= first_two_words ? second_word : '0;
    end else if (peek) begin
      behind_payload_q <= second_word;
    end
    if (load_behind && inherit) begin
      behind_stamp_q <= behind_stamp;
    end else if (load_behind) begin
      behind_stamp_q <= head_stamp;
    end else if (behind_read && !behind_stamped_q) begin
      behind_stamp_q <= cycle_count;
    end
  end

  assign la_valid = la_valid_q;
  assign la_type = la_type_q;
  assign la_header = la_header_q;
  assign la_payload = la_payload_q;
  assign atoms = {9'd0, la_header_q[22:0]};
  assign la_atom = atoms[atom_index_q];
  assign la_atom_last = used_up;
  assign la_stamp = stamped_q ? stamp_q : cycle_count;

  assign la_next_valid = behind_valid_q;
  assign la_next_type = behind_type_q;
  assign la_next_payload = behind_payload_q;
  assign la_next_stamp = behind_stamp;
  assign la_next_vector = behind_vector_q;
  assign la_next_count = (behind_header_q[27:2] == 26'd0) ? behind_header_q[1:0] : 2'd0;
  assign la_next_sync = behind_sync_q;
  assign la_head_plain = head_plain_q;
  assign la_head_settled = head_settled_q;
  assign la_head_vector = head_vector_q;
  assign la_head_count = head_count_q;
  assign la_head_target = head_target_q;

  // Retire parser
  // Uses that arrive while the parser steps over idle words wait in a count.
  position_t   retire_q;
  position_t   retire_next;
  position_t   retire_plus_one;
  logic [4:0]  retire_used_q;
  logic [4:0]  retire_used_next;
  logic [6:0]  pending_q;
  logic [6:0]  pending_next;
  logic [6:0]  uses;
  logic [8:0]  retire_word;
  logic [3:0]  retire_type;
  logic [4:0]  retire_count;
  logic        retire_done;
  logic        retire_behind;
  logic        retire_busy_q;

  assign retire_word = words[retire_q.address][31:23];
  assign retire_type = retire_word[8:5];
  assign retire_count = retire_word[4:0];
  assign retire_plus_one = step(retire_q);
  assign retire_behind = retire_q != scan_q;
  assign retire_done = retire_type != PKT_ATOMS || retire_count == 5'd0 || retire_count > 5'd23 || retire_used_q == retire_count - 1'b1;
  assign uses = pending_q + 7'(rt_event);

  always_comb begin
    retire_next = retire_q;
    retire_used_next = retire_used_q;
    pending_next = uses;
    if (rt_flush) begin
      retire_next = la_valid_next ? la_start_next : scan_next;
      retire_used_next = la_valid_next ? atom_index_next : '0;
      pending_next = '0;
    end else if (retire_behind && retire_type == PKT_IDLE) begin
      retire_next = retire_plus_one;
    end else if (retire_behind && uses != '0) begin
      pending_next = uses - 1'b1;
      if (retire_done) begin
        retire_next = two_words(retire_type) ? step(retire_plus_one) : retire_plus_one;
        retire_used_next = '0;
      end else begin
        retire_used_next = retire_used_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_q <= '0;
      retire_used_q <= '0;
      pending_q <= '0;
      retire_busy_q <= 1'b0;
    end else if (trace_restart) begin
      retire_q <= '0;
      retire_used_q <= '0;
      pending_q <= '0;
      retire_busy_q <= 1'b0;
    end else begin
      retire_q <= retire_next;
      retire_used_q <= retire_used_next;
      pending_q <= pending_next;
      retire_busy_q <= retire_next != scan_next || pending_next != '0;
    end
  end

  // Free pointer
  // It follows the retire position one word a cycle, so its code never changes
  // more than one bit between two TRC_CLK samples. A trace reset holds it at the
  // start from the assertion, past the restart edge that clears the retire position,
  // so it never steps toward the old retire position.

  gray_pointer #(.DEPTH(INGEST_DEPTH)) u_free_pointer (
    .clk     (core_clk),
    .rst_n   (read_rst_n),
    .advance (free_position != retire_q),
    .lap     (free_position.lap),
    .address (free_position.address),
    .code    (free_code)
  );

  // Ungated side of the enable
  // written_q lags the synchronizer by one cycle so that words_waiting_q tells
  // exactly whether the lookahead has words to parse in this cycle.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
      words_waiting_q <= 1'b0;
    end else if (trace_restart) begin
      written_q <= '0;
      words_waiting_q <= 1'b0;
    end else begin
      written_q <= write_sync;
      words_waiting_q <= write_sync != scan_next;
    end
  end

  // The restart term lets the clear reach the gated flops.
  assign ingest_clock_enable = la_valid_q | words_waiting_q | retire_busy_q | trace_restart;

endmodule
