// Loop buffer of Flamenco-TRD
//
// Decoder events pass through one register on their way to the commit tracker. After a
// SPLOOP packet the loop buffer keeps the address and length of each of the body's
// execute packets during the first iteration, and after the body's last packet it
// replays the number of packets that the decoder gives, iteration by iteration, while
// the decoder waits and its fetch side reads on past the body.
module trd_loop
  import trd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trace_restart,
  input  logic         cmd_resync,

  // events from the decoder
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [1:0]   event_kind,
  input  logic [29:0]  event_addr,
  input  logic [3:0]   event_length,
  input  logic         event_end,
  input  logic [2:0]   event_reason,
  input  logic [7:0]   event_stamp,
  input  logic         event_stamp_valid,
  input  logic [1:0]   event_uses,
  input  logic         event_sploop,
  input  logic [3:0]   event_loop_length,
  input  logic         event_loop_last,
  input  logic [15:0]  event_loop_replay,

  // events to the commit tracker
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [1:0]   commit_kind,
  output logic [29:0]  commit_addr,
  output logic [3:0]   commit_length,
  output logic         commit_end,
  output logic [2:0]   commit_reason,
  output logic [7:0]   commit_stamp,
  output logic         commit_stamp_valid,
  output logic [1:0]   commit_uses,

  output logic         loop_busy,
  output logic         replay_far
);

  localparam int BODY = 14;

  // The decoder reads no trace packet while more replays than this are left, so that a
  // packet it reads is used within four decode cycles even when the replay stands between.
  localparam int REPLAY_NEAR = 4;

  logic                  recording;
  logic [3:0]            body_length;
  logic [3:0]            record_index;
  logic [BODY-1:0][29:0] body_addr;
  logic [BODY-1:0][3:0]  body_packet_length;

  logic                  replaying;
  logic [15:0]           replay_left;
  logic [3:0]            replay_index;
  logic                  replay_last;

  logic out_free;
  logic take_event;
  logic take_replay;
  logic merge;
  logic drop;

  // Decoder events wait while the loop replays. A replacement that waits for the last
  // replayed packet ends the range on that packet instead, as the packet before a named
  // one does, and so costs no cycle.
  assign drop        = trace_restart || cmd_resync;
  assign out_free    = !commit_valid || commit_ready;
  assign merge       = take_replay && replay_last && event_valid && (event_kind == EVENT_REPLACE);
  assign event_ready = out_free
                       && (!replaying || (replay_last && event_valid && (event_kind == EVENT_REPLACE)))
                       && !drop;
  assign take_event  = event_valid && event_ready;
  assign take_replay = replaying && out_free && !drop;

  // body record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording    <= 1'b0;
      body_length  <= '0;
      record_index <= '0;
    end else if (drop) begin
      recording <= 1'b0;
    end else if (take_event) begin
      if (event_kind != EVENT_PACKET) begin
        recording <= 1'b0;
      end else if (event_sploop) begin
        recording    <= 1'b1;
        body_length  <= event_loop_length;
        record_index <= '0;
      end else if (recording) begin
        record_index <= record_index + 4'd1;
        if (event_loop_last) begin
          recording <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_event && recording && (event_kind == EVENT_PACKET) && !event_sploop
        && (record_index < 4'(BODY))) begin
      body_addr[record_index]          <= event_addr;
      body_packet_length[record_index] <= event_length;
    end
  end

  // replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying    <= 1'b0;
      replay_left  <= '0;
      replay_index <= '0;
      replay_last  <= 1'b0;
      replay_far   <= 1'b0;
    end else if (drop) begin
      replaying  <= 1'b0;
      replay_far <= 1'b0;
    end else if (take_event && recording && (event_kind == EVENT_PACKET) && !event_sploop
                 && event_loop_last && (event_loop_replay != 16'd0)) begin
      replaying    <= 1'b1;
      replay_left  <= event_loop_replay;
      replay_index <= '0;
      replay_last  <= event_loop_replay == 16'd1;
      replay_far   <= event_loop_replay > 16'(REPLAY_NEAR);
    end else if (take_replay) begin
      replay_left  <= replay_left - 16'd1;
      replay_index <= (replay_index == body_length - 4'd1) ? 4'd0 : replay_index + 4'd1;
      replay_last  <= replay_left == 16'd2;
      replay_far   <= replay_left > 16'(REPLAY_NEAR + 1);
      if (replay_last) begin
        replaying <= 1'b0;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid       <= 1'b0;
      commit_kind        <= EVENT_PACKET;
      commit_addr        <= '0;
      commit_length      <= '0;
      commit_end         <= 1'b0;
      commit_reason      <= REASON_BRANCH;
      commit_stamp       <= '0;
      commit_stamp_valid <= 1'b0;
      commit_uses        <= '0;
    end else if (drop) begin
      commit_valid <= 1'b0;
    end else if (take_replay) begin
      // An iteration ends with reason loop only when the body starts again after it.
      commit_valid       <= 1'b1;
      commit_kind        <= EVENT_PACKET;
      commit_addr        <= body_addr[replay_index];
      commit_length      <= body_packet_length[replay_index];
      commit_end         <= ((replay_index == body_length - 4'd1) && !replay_last) || merge;
      commit_reason      <= merge ? event_reason : REASON_LOOP;
      commit_stamp       <= event_stamp;
      commit_stamp_valid <= merge && event_stamp_valid;
      commit_uses        <= merge ? event_uses : 2'd0;
    end else if (take_event) begin
      commit_valid       <= 1'b1;
      commit_kind        <= event_kind;
      commit_addr        <= event_addr;
      commit_length      <= event_length;
      commit_end         <= event_end;
      commit_reason      <= event_reason;
      commit_stamp       <= event_stamp;
      commit_stamp_valid <= event_stamp_valid;
      commit_uses        <= event_uses;
    end else if (commit_ready) begin
      commit_valid <= 1'b0;
    end
  end

  assign loop_busy = replaying || commit_valid;

endmodule
