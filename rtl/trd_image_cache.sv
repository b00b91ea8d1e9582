// Image cache of Flamenco-TRD
//
// Sixty-four fully associative line tags in flops front eight image banks, where bank k
// holds slot k of every fetch packet. Each cycle the fetch address's line and the next
// line are compared with every tag, and each bank gets its own address, so one read
// returns the eight instructions from the fetch address on with a valid bit per slot.
// A line is requested only when the decoder marks the fetch as needed, and its 32 fill
// beats are written two banks at a time into the next line slot in round-robin order.
module trd_image_cache (
  input  logic         clk,
  input  logic         rst_n,

  // fetch request, straight from the decoder's registers
  input  logic         fetch_valid,
  input  logic [29:0]  fetch_addr,
  input  logic [23:0]  fetch_next_line,
  input  logic         fetch_need_first,
  input  logic         fetch_need_next,
  input  logic         fetch_named,

  // compare and read results
  output logic         cache_hit,
  output logic         read_issued,
  output logic [7:0]   read_slot_valid,
  output logic [255:0] bank_data,

  // line request and fill port
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [23:0]  miss_line,
  input  logic [63:0]  fill_data,
  input  logic         fill_valid,
  output logic         fill_ready,

  // commands and status
  input  logic         cmd_invalidate,
  output logic         status_fill_busy,
  output logic         count_miss,
  output logic         cache_clock_enable
);

  localparam int LINES = 64;

  logic [LINES-1:0][23:0] tag_line;
  logic [LINES-1:0]       tag_valid;
  logic [5:0]             victim;

  logic [5:0]  fill_slot;
  logic [4:0]  fill_beat;
  logic        fill_write;
  logic [4:0]  fill_write_beat;
  logic [63:0] fill_word;

  // tag compare
  logic [23:0]      fetch_line;
  logic [23:0]      next_line;
  logic [LINES-1:0] fetch_match;
  logic [LINES-1:0] next_match;
  logic             fetch_hit;
  logic             next_hit;
  logic [5:0]       fetch_slot;
  logic [5:0]       next_slot;

  assign fetch_line = fetch_addr[29:6];
  assign next_line  = fetch_next_line;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      fetch_match[i] = tag_valid[i] && (tag_line[i] == fetch_line);
      next_match[i]  = tag_valid[i] && (tag_line[i] == next_line);
    end
  end

  assign fetch_hit = |fetch_match;
  assign next_hit  = |next_match;

  // The tags never hold a line twice, so the matches are one-hot and an OR encoder will do.
  always_comb begin
    fetch_slot = '0;
    next_slot  = '0;
    for (int i = 0; i < LINES; i++) begin
      fetch_slot = fetch_slot | (fetch_match[i] ? 6'(i) : 6'd0);
      next_slot  = next_slot  | (next_match[i]  ? 6'(i) : 6'd0);
    end
  end

  // bank addresses and slot valid bits
  logic [2:0]      start_slot;
  logic [2:0]      packet;
  logic [7:0][8:0] read_addr;
  logic            next_line_used;

  assign start_slot     = fetch_addr[2:0];
  assign packet         = fetch_addr[5:3];
  assign next_line_used = (packet == 3'd7) && (start_slot != 3'd0);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (3'(k) >= start_slot) begin
        read_addr[k] = {fetch_slot, packet};
      end else if (packet != 3'd7) begin
        read_addr[k] = {fetch_slot, packet + 3'd1};
      end else begin
        read_addr[k] = {next_slot, 3'd0};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if ({1'b0, fetch_addr[5:0]} + 7'(j) >= 7'd64) begin
        read_slot_valid[j] = next_hit;
      end else begin
        read_slot_valid[j] = fetch_hit;
      end
    end
  end

  // A fill beat owns its two banks for the cycle, and the read waits. A read that the
  // decoder needs for the next line's slots goes ahead on that line alone, because the
  // round-robin fill may have replaced the first line in the meantime.
  assign cache_hit   = fetch_valid && fetch_hit;
  assign read_issued = fetch_valid && !fill_write
                       && (fetch_hit || (fetch_need_next && next_line_used && next_hit));

  // banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        write;
    logic        csb;
    logic        web;
    logic [8:0]  addr;
    logic [31:0] din;

    assign write = fill_write && (fill_write_beat[1:0] == 2'(k / 2));
    assign csb   = !(read_issued || write);
    assign web   = !write;
    assign addr  = fill_write ? {fill_slot, fill_write_beat[4:2]} : read_addr[k];
    assign din   = fill_word[32 * (k % 2) +: 32];

    image_bank u_bank (
      .clk  (clk),
      .csb  (csb),
      .web  (web),
      .addr (addr),
      .din  (din),
      .dout (bank_data[32 * k +: 32])
    );
  end

  // line request
  logic request;
  logic fill_active;

  assign fill_active = fill_ready || fill_write;
  assign request     = fetch_valid && !miss_valid && !fill_active && !fetch_named
                       && ((fetch_need_first && !fetch_hit)
                           || (fetch_need_next && next_line_used && !next_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_line  <= '0;
    end else if (request) begin
      miss_valid <= 1'b1;
      miss_line  <= (fetch_need_first && !fetch_hit) ? fetch_line : next_line;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // fill beats
  logic request_taken;
  logic beat_taken;

  assign request_taken = miss_valid && miss_ready;
  assign beat_taken    = fill_valid && fill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ready      <= 1'b0;
      fill_beat       <= '0;
      fill_slot       <= '0;
      fill_write      <= 1'b0;
      fill_write_beat <= '0;
      victim          <= '0;
      count_miss      <= 1'b0;
    end else begin
      count_miss <= request_taken;
      fill_write <= beat_taken;
      if (request_taken) begin
        fill_ready <= 1'b1;
        fill_beat  <= '0;
        fill_slot  <= victim;
        victim     <= victim + 6'd1;
      end else if (beat_taken) begin
        fill_beat       <= fill_beat + 5'd1;
        fill_write_beat <= fill_beat;
        if (fill_beat == 5'd31) begin
          fill_ready <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      fill_word <= fill_data;
    end
  end

  // tags
  logic fill_done;

  assign fill_done = fill_write && (fill_write_beat == 5'd31);

  // An invalidate during a fill clears every line, and the filled line is still marked
  // valid when its last beat is written, so the set comes after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      if (cmd_invalidate) begin
        tag_valid <= '0;
      end
      if (request_taken) begin
        tag_valid[victim] <= 1'b0;
      end
      if (fill_done) begin
        tag_valid[fill_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      tag_line[victim] <= miss_line;
    end
  end

  // status and clock enable
  assign status_fill_busy   = miss_valid || fill_active;
  assign cache_clock_enable = !rst_n || fetch_valid || miss_valid || fill_active || cmd_invalidate
                              || count_miss;

endmodule
