// Flamenco-TRD branch-trace reconstruction block
module flamenco_trd
  import trd_pkg::*;
#(
  parameter int INGEST_DEPTH = 32,
  parameter int SCAN_CHAINS  = 16
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        trc_clk,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        trc_rst_n,
  input  logic        hresetn,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // west: trace input (TRC_CLK)
  input  logic [31:0] trace_data,
  input  logic        trace_valid,
  output logic        trace_ready,

  // north: image fill and miss request (CORE_CLK)
  input  logic [63:0] fill_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [23:0] miss_line,

  // east: records (CORE_CLK)
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  // south: AHB-Lite slave (HCLK)
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  // Clock selection
  logic core_clock;
  logic trace_clock;
  logic ahb_clock;

  clock_mux u_core_clk_mux (
    .clk_functional (core_clk),
    .clk_scan       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_trc_clk_mux (
    .clk_functional (trc_clk),
    .clk_scan       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (trace_clock)
  );

  clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_scan       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ahb_clock)
  );

  // Core reset
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // Regional gates
  logic ingest_clock_enable;
  logic cache_clock_enable;
  logic cache_unit_enable;
  logic decoder_clock_enable;
  logic slice_clock_enable;
  logic commit_clock_enable;
  logic formatter_clock_enable;
  logic ingest_clock;
  logic cache_clock;
  logic decoder_clock;
  logic commit_clock;
  logic formatter_clock;

  clock_gate u_gate_ingest (
    .clk_in      (core_clock),
    .enable      (ingest_clock_enable),
    .test_enable (scan_en),
    .clk_out     (ingest_clock)
  );

  clock_gate u_gate_cache (
    .clk_in      (core_clock),
    .enable      (cache_clock_enable),
    .test_enable (scan_en),
    .clk_out     (cache_clock)
  );

  clock_gate u_gate_decoder (
    .clk_in      (core_clock),
    .enable      (decoder_clock_enable),
    .test_enable (scan_en),
    .clk_out     (decoder_clock)
  );

  clock_gate u_gate_commit (
    .clk_in      (core_clock),
    .enable      (commit_clock_enable),
    .test_enable (scan_en),
    .clk_out     (commit_clock)
  );

  clock_gate u_gate_formatter (
    .clk_in      (core_clock),
    .enable      (formatter_clock_enable),
    .test_enable (scan_en),
    .clk_out     (formatter_clock)
  );

  // Configuration and status
  logic       cfg_decode_enable;
  logic       cmd_invalidate;
  logic       cmd_resync;
  logic [7:0] cycle_count;
  logic       count_ep;
  logic       count_miss;
  logic       count_error;
  logic       count_record;
  logic       latency_valid;
  logic [7:0] latency;
  logic       status_tracking;
  logic       status_fill_busy;
  logic       status_records;

  trd_config u_config (
    .hclk              (ahb_clock),
    .hresetn           (hresetn),
    .core_clk          (core_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_decode_enable (cfg_decode_enable),
    .cmd_invalidate    (cmd_invalidate),
    .cmd_resync        (cmd_resync),
    /* verilator lint_off PINCONNECTEMPTY */
    .cmd_clear         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cycle_count       (cycle_count),
    .count_ep          (count_ep),
    .count_miss        (count_miss),
    .count_error       (count_error),
    .count_record      (count_record),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .status_tracking   (status_tracking),
    .status_fill_busy  (status_fill_busy),
    .status_records    (status_records)
  );

  // Trace ingest
  logic        trace_restart;
  logic        la_valid;
  logic [3:0]  la_type;
  logic [27:0] la_header;
  logic [31:0] la_payload;
  logic        la_atom;
  logic        la_atom_last;
  logic [7:0]  la_stamp;
  logic        la_read;
  logic        la_take;
  logic        la_next_valid;
  logic [3:0]  la_next_type;
  logic [31:0] la_next_payload;
  logic [7:0]  la_next_stamp;
  logic        la_next_vector;
  logic [1:0]  la_next_count;
  logic        la_next_sync;
  logic        la_head_plain;
  logic        la_head_settled;
  logic        la_head_vector;
  logic [1:0]  la_head_count;
  logic [29:0] la_head_target;
  logic        la_head_read;
  logic        la_next_read;
  logic        la_next_take;
  logic        rt_event;
  logic        rt_flush;

  trd_ingest #(.INGEST_DEPTH(INGEST_DEPTH)) u_ingest (
    .core_clk            (core_clock),
    .clk                 (ingest_clock),
    .trc_clk             (trace_clock),
    .core_rst_n          (core_rst_n),
    .trc_rst_n           (trc_rst_n),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .trace_data          (trace_data),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .la_valid            (la_valid),
    .la_type             (la_type),
    .la_header           (la_header),
    .la_payload          (la_payload),
    .la_atom             (la_atom),
    .la_atom_last        (la_atom_last),
    .la_stamp            (la_stamp),
    .la_read             (la_read),
    .la_take             (la_take),
    .la_next_valid       (la_next_valid),
    .la_next_type        (la_next_type),
    .la_next_payload     (la_next_payload),
    .la_next_stamp       (la_next_stamp),
    .la_next_vector      (la_next_vector),
    .la_next_count       (la_next_count),
    .la_next_sync        (la_next_sync),
    .la_head_plain       (la_head_plain),
    .la_head_settled     (la_head_settled),
    .la_head_vector      (la_head_vector),
    .la_head_count       (la_head_count),
    .la_head_target      (la_head_target),
    .la_head_read        (la_head_read),
    .la_next_read        (la_next_read),
    .la_next_take        (la_next_take),
    .rt_event            (rt_event),
    .rt_flush            (rt_flush),
    .cycle_count         (cycle_count),
    .trace_restart       (trace_restart),
    .ingest_clock_enable (ingest_clock_enable)
  );

  // Image cache
  logic         fetch_valid;
  logic [29:0]  fetch_addr;
  logic [23:0]  fetch_next_line;
  logic         fetch_need_first;
  logic         fetch_need_next;
  logic         fetch_named;
  logic         cache_hit;
  logic         read_issued;
  logic [7:0]   read_slot_valid;
  logic [255:0] bank_data;

  trd_image_cache u_image_cache (
    .clk                (cache_clock),
    .rst_n              (core_reset_n),
    .fetch_valid        (fetch_valid),
    .fetch_addr         (fetch_addr),
    .fetch_next_line    (fetch_next_line),
    .fetch_need_first   (fetch_need_first),
    .fetch_need_next    (fetch_need_next),
    .fetch_named        (fetch_named),
    .cache_hit          (cache_hit),
    .read_issued        (read_issued),
    .read_slot_valid    (read_slot_valid),
    .bank_data          (bank_data),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_line          (miss_line),
    .fill_data          (fill_data),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .cmd_invalidate     (cmd_invalidate),
    .status_fill_busy   (status_fill_busy),
    .count_miss         (count_miss),
    .cache_clock_enable (cache_unit_enable)
  );

  // The decoder's slice cycle can send the read's early target to the tag compare, so
  // its registered term opens the cache gate too.
  assign cache_clock_enable = cache_unit_enable || slice_clock_enable;

  // Decoder
  logic         decoder_la_read;
  logic         decoder_la_take;
  logic         redirect_valid;
  logic [29:0]  redirect_addr;
  logic         event_valid;
  logic         event_ready;
  logic [1:0]   event_kind;
  logic [29:0]  event_addr;
  logic [3:0]   event_length;
  logic         event_end;
  logic [2:0]   event_reason;
  logic [7:0]   event_stamp;
  logic         event_stamp_valid;
  logic [1:0]   event_uses;
  logic         event_sploop;
  logic [3:0]   event_loop_length;
  logic         event_loop_last;
  logic [15:0]  event_loop_replay;
  logic         replay_far;

  trd_decoder u_decoder (
    .clk                  (decoder_clock),
    .rst_n                (core_reset_n),
    .trace_restart        (trace_restart),
    .fetch_valid          (fetch_valid),
    .fetch_addr           (fetch_addr),
    .fetch_next_line      (fetch_next_line),
    .fetch_need_first     (fetch_need_first),
    .fetch_need_next      (fetch_need_next),
    .fetch_named          (fetch_named),
    .cache_hit            (cache_hit),
    .read_issued          (read_issued),
    .read_slot_valid      (read_slot_valid),
    .bank_data            (bank_data),
    .la_valid             (la_valid),
    .la_type              (la_type),
    .la_header            (la_header),
    .la_payload           (la_payload),
    .la_atom              (la_atom),
    .la_atom_last         (la_atom_last),
    .la_stamp             (la_stamp),
    .decoder_la_read      (decoder_la_read),
    .decoder_la_take      (decoder_la_take),
    .la_next_valid        (la_next_valid),
    .la_next_type         (la_next_type),
    .la_next_payload      (la_next_payload),
    .la_next_stamp        (la_next_stamp),
    .la_next_vector       (la_next_vector),
    .la_next_count        (la_next_count),
    .la_next_sync         (la_next_sync),
    .la_head_plain        (la_head_plain),
    .la_head_settled      (la_head_settled),
    .la_head_vector       (la_head_vector),
    .la_head_count        (la_head_count),
    .la_head_target       (la_head_target),
    .la_head_read         (la_head_read),
    .la_next_read         (la_next_read),
    .la_next_take         (la_next_take),
    .redirect_valid       (redirect_valid),
    .redirect_addr        (redirect_addr),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_kind           (event_kind),
    .event_addr           (event_addr),
    .event_length         (event_length),
    .event_end            (event_end),
    .event_reason         (event_reason),
    .event_stamp          (event_stamp),
    .event_stamp_valid    (event_stamp_valid),
    .event_uses           (event_uses),
    .event_sploop         (event_sploop),
    .event_loop_length    (event_loop_length),
    .event_loop_last      (event_loop_last),
    .event_loop_replay    (event_loop_replay),
    .replay_far           (replay_far),
    .cfg_decode_enable    (cfg_decode_enable),
    .cmd_resync           (cmd_resync),
    .cmd_invalidate       (cmd_invalidate),
    /* verilator lint_off PINCONNECTEMPTY */
    .decoder_tracking     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .decoder_clock_enable (decoder_clock_enable),
    .slice_clock_enable   (slice_clock_enable)
  );

  // Loop buffer
  logic         commit_valid;
  logic         commit_ready;
  logic [1:0]   commit_kind;
  logic [29:0]  commit_addr;
  logic [3:0]   commit_length;
  logic         commit_end;
  logic [2:0]   commit_reason;
  logic [7:0]   commit_stamp;
  logic         commit_stamp_valid;
  logic [1:0]   commit_uses;
  logic         loop_busy;

  trd_loop u_loop (
    .clk                (commit_clock),
    .rst_n              (core_reset_n),
    .trace_restart      (trace_restart),
    .cmd_resync         (cmd_resync),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_kind         (event_kind),
    .event_addr         (event_addr),
    .event_length       (event_length),
    .event_end          (event_end),
    .event_reason       (event_reason),
    .event_stamp        (event_stamp),
    .event_stamp_valid  (event_stamp_valid),
    .event_uses         (event_uses),
    .event_sploop       (event_sploop),
    .event_loop_length  (event_loop_length),
    .event_loop_last    (event_loop_last),
    .event_loop_replay  (event_loop_replay),
    .commit_valid       (commit_valid),
    .commit_ready       (commit_ready),
    .commit_kind        (commit_kind),
    .commit_addr        (commit_addr),
    .commit_length      (commit_length),
    .commit_end         (commit_end),
    .commit_reason      (commit_reason),
    .commit_stamp       (commit_stamp),
    .commit_stamp_valid (commit_stamp_valid),
    .commit_uses        (commit_uses),
    .loop_busy          (loop_busy),
    .replay_far         (replay_far)
  );

  // Commit tracker
  logic        range_valid;
  logic        range_ready;
  logic [29:0] range_start;
  logic [29:0] range_last;
  logic [2:0]  range_reason;
  logic        range_first;
  logic        range_error_mark;
  logic [7:0]  range_stamp;
  logic        range_stamp_valid;

  trd_commit u_commit (
    .clk                 (commit_clock),
    .rst_n               (core_reset_n),
    .trace_restart       (trace_restart),
    .cmd_resync          (cmd_resync),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_kind         (commit_kind),
    .commit_addr         (commit_addr),
    .commit_length       (commit_length),
    .commit_end          (commit_end),
    .commit_reason       (commit_reason),
    .commit_stamp        (commit_stamp),
    .commit_stamp_valid  (commit_stamp_valid),
    .commit_uses         (commit_uses),
    .la_valid            (la_valid),
    .la_type             (la_type),
    .la_payload          (la_payload),
    .decoder_la_read     (decoder_la_read),
    .decoder_la_take     (decoder_la_take),
    .la_read             (la_read),
    .la_take             (la_take),
    .rt_event            (rt_event),
    .rt_flush            (rt_flush),
    .redirect_valid      (redirect_valid),
    .redirect_addr       (redirect_addr),
    .range_valid         (range_valid),
    .range_ready         (range_ready),
    .range_start         (range_start),
    .range_last          (range_last),
    .range_reason        (range_reason),
    .range_first         (range_first),
    .range_error_mark    (range_error_mark),
    .range_stamp         (range_stamp),
    .range_stamp_valid   (range_stamp_valid),
    .count_ep            (count_ep),
    .count_error         (count_error),
    .status_tracking     (status_tracking),
    .loop_busy           (loop_busy),
    .decoder_event_valid (event_valid),
    .commit_clock_enable (commit_clock_enable)
  );

  // Formatter
  trd_formatter u_formatter (
    .clk                    (formatter_clock),
    .rst_n                  (core_reset_n),
    .range_valid            (range_valid),
    .range_ready            (range_ready),
    .range_start            (range_start),
    .range_last             (range_last),
    .range_reason           (range_reason),
    .range_first            (range_first),
    .range_error_mark       (range_error_mark),
    .range_stamp            (range_stamp),
    .range_stamp_valid      (range_stamp_valid),
    .rec_data               (rec_data),
    .rec_valid              (rec_valid),
    .rec_ready              (rec_ready),
    .cycle_count            (cycle_count),
    .count_record           (count_record),
    .latency_valid          (latency_valid),
    .latency                (latency),
    .status_records         (status_records),
    .formatter_clock_enable (formatter_clock_enable)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
