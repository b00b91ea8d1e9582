// Commit tracker of Flamenco-TRD
//
// While the tracking is stopped the commit tracker skips trace packets up to a sync
// packet and starts the decoder at its address. While it runs, it takes the execute
// packets from the loop buffer in execution order, builds address ranges and ends them
// where the decoder marks a branch, loop, exception or sync, and sends one retire event
// for every use of a trace packet. An error event ends the open range with reason error,
// writes an error mark, frees the FIFO and stops the tracking until the next sync.
module trd_commit
  import trd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trace_restart,
  input  logic         cmd_resync,

  // execute packets from the loop buffer
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [1:0]   commit_kind,
  input  logic [29:0]  commit_addr,
  input  logic [3:0]   commit_length,
  input  logic         commit_end,
  input  logic [2:0]   commit_reason,
  input  logic [7:0]   commit_stamp,
  input  logic         commit_stamp_valid,
  input  logic [1:0]   commit_uses,

  // trace lookahead and retire
  input  logic         la_valid,
  input  logic [3:0]   la_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  la_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         decoder_la_read,
  input  logic         decoder_la_take,
  output logic         la_read,
  output logic         la_take,
  output logic         rt_event,
  output logic         rt_flush,

  // start of tracking to the decoder
  output logic         redirect_valid,
  output logic [29:0]  redirect_addr,

  // ranges to the formatter
  output logic         range_valid,
  input  logic         range_ready,
  output logic [29:0]  range_start,
  output logic [29:0]  range_last,
  output logic [2:0]   range_reason,
  output logic         range_first,
  output logic         range_error_mark,
  output logic [7:0]   range_stamp,
  output logic         range_stamp_valid,

  // status and clock enable
  output logic         count_ep,
  output logic         count_error,
  output logic         status_tracking,
  input  logic         loop_busy,
  input  logic         decoder_event_valid,
  output logic         commit_clock_enable
);

  logic        tracking;
  logic        range_open;
  logic [29:0] open_start;
  logic [29:0] open_last;
  logic        first_pending;
  logic        mark_pending;
  logic [3:0]  retire_pending;

  // event intake
  logic drop;
  logic output_free;
  logic take;
  logic take_packet;
  logic take_replace;
  logic take_error;
  logic skip;
  logic start;
  logic [29:0] packet_last;

  assign drop         = trace_restart || cmd_resync;
  assign output_free  = !range_valid || range_ready;
  assign commit_ready = drop || !tracking
                        || (output_free && !mark_pending && (retire_pending < 4'd12));
  assign take         = commit_valid && commit_ready && tracking && !drop;
  assign take_packet  = take && (commit_kind == EVENT_PACKET);
  assign take_replace = take && (commit_kind == EVENT_REPLACE);
  assign take_error   = take && (commit_kind == EVENT_ERROR);
  assign packet_last  = commit_addr + {26'd0, commit_length} - 30'd1;

  // Packets are skipped one a cycle while the tracking is stopped, up to a sync packet.
  // The decoder starts one cycle after the sync is taken.
  assign skip  = !tracking && !drop && la_valid && !redirect_valid;
  assign start = skip && (la_type == PKT_SYNC);

  assign la_take = decoder_la_take || skip;
  assign la_read = decoder_la_read || skip;

  // range end
  logic        end_now;
  logic [29:0] end_start;

  assign end_now   = (take_packet && commit_end) || ((take_replace || take_error) && range_open);
  assign end_start = (take_packet && !range_open) ? commit_addr : open_start;

  // tracking state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking       <= 1'b0;
      redirect_valid <= 1'b0;
      redirect_addr  <= '0;
      first_pending  <= 1'b1;
    end else begin
      redirect_valid <= start;
      if (start) begin
        tracking      <= 1'b1;
        redirect_addr <= la_payload[31:2];
        first_pending <= 1'b1;
      end else if (drop || take_error) begin
        tracking      <= 1'b0;
        first_pending <= 1'b1;
      end else if (end_now) begin
        first_pending <= commit_reason == REASON_SYNC;
      end else if (take_replace && (commit_reason == REASON_SYNC)) begin
        first_pending <= 1'b1;
      end
    end
  end

  // open range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_open <= 1'b0;
      open_start <= '0;
      open_last  <= '0;
    end else if (drop || start || take_error || take_replace) begin
      range_open <= 1'b0;
    end else if (take_packet) begin
      if (!range_open) begin
        open_start <= commit_addr;
      end
      open_last  <= packet_last;
      range_open <= !commit_end;
    end
  end

  // range and error mark output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid       <= 1'b0;
      range_start       <= '0;
      range_last        <= '0;
      range_reason      <= REASON_BRANCH;
      range_first       <= 1'b0;
      range_error_mark  <= 1'b0;
      range_stamp       <= '0;
      range_stamp_valid <= 1'b0;
      mark_pending      <= 1'b0;
    end else if (drop) begin
      range_valid  <= 1'b0;
      mark_pending <= 1'b0;
    end else if (end_now) begin
      range_valid       <= 1'b1;
      range_start       <= end_start;
      range_reason      <= commit_reason;
      range_first       <= first_pending;
      range_error_mark  <= 1'b0;
      range_stamp       <= commit_stamp;
      range_stamp_valid <= commit_stamp_valid;
      range_last        <= take_packet ? packet_last : open_last;
      mark_pending      <= take_error;
    end else if (take_error || (mark_pending && output_free)) begin
      range_valid       <= 1'b1;
      range_error_mark  <= 1'b1;
      range_stamp_valid <= 1'b0;
      mark_pending      <= 1'b0;
    end else if (range_ready) begin
      range_valid <= 1'b0;
    end
  end

  // retire events, one a cycle in use order
  logic [3:0] retire_add;

  assign retire_add = (take ? {2'd0, commit_uses} : 4'd0) + {3'd0, skip};
  assign rt_event   = (retire_pending != 4'd0) && !rt_flush;
  assign rt_flush   = drop || take_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pending <= '0;
    end else if (rt_flush) begin
      retire_pending <= '0;
    end else begin
      retire_pending <= retire_pending + retire_add - {3'd0, rt_event};
    end
  end

  // counters and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ep    <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_ep    <= take_packet;
      count_error <= take_error;
    end
  end

  assign status_tracking = tracking;

  assign commit_clock_enable = !rst_n || commit_valid || decoder_event_valid || loop_busy || range_valid
                               || mark_pending || (retire_pending != 4'd0) || redirect_valid
                               || (la_valid && !tracking) || count_ep || count_error
                               || trace_restart || cmd_resync;

endmodule
