// Ingest with its clock gate and the core reset synchronizer, as the top connects them
module ingest_region (
  input  logic        core_clk,
  input  logic        trc_clk,
  input  logic        core_rst_n,
  input  logic        trc_rst_n,
  input  logic        scan_en,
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
  output logic        trace_restart
);

  logic core_reset_n;
  logic ingest_clock_enable;
  logic ingest_clock;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_reset_n)
  );

  clock_gate u_gate_ingest (
    .clk_in      (core_clk),
    .enable      (ingest_clock_enable),
    .test_enable (scan_en),
    .clk_out     (ingest_clock)
  );

  trd_ingest #(.INGEST_DEPTH(32)) u_ingest (
    .core_clk            (core_clk),
    .clk                 (ingest_clock),
    .trc_clk             (trc_clk),
    .core_rst_n          (core_rst_n),
    .trc_rst_n           (trc_rst_n),
    .rst_n               (core_reset_n),
    .test_mode           (1'b0),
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

endmodule
