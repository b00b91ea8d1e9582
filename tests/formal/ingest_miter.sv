// The ingest region as written against its mutant, from the same inputs
module ingest_miter #(
  parameter bit DECODER_VIEW = 1'b0
) (
  input  logic        core_clk,
  input  logic        trc_clk,
  input  logic        core_rst_n,
  input  logic        trc_rst_n,
  input  logic        scan_en,
  input  logic [31:0] trace_data,
  input  logic        trace_valid,
  input  logic        la_read,
  input  logic        la_take,
  input  logic        la_head_read,
  input  logic        la_next_read,
  input  logic        la_next_take,
  input  logic        rt_event,
  input  logic        rt_flush,
  input  logic [7:0]  cycle_count
);

  typedef struct packed {
    logic        trace_ready;
    logic        la_valid;
    logic [3:0]  la_type;
    logic [27:0] la_header;
    logic [31:0] la_payload;
    logic        la_atom;
    logic        la_atom_last;
    logic [7:0]  la_stamp;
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
    logic        trace_restart;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  ingest_region u_original (
    .core_clk        (core_clk),
    .trc_clk         (trc_clk),
    .core_rst_n      (core_rst_n),
    .trc_rst_n       (trc_rst_n),
    .scan_en         (scan_en),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .la_read         (la_read),
    .la_take         (la_take),
    .la_head_read    (la_head_read),
    .la_next_read    (la_next_read),
    .la_next_take    (la_next_take),
    .rt_event        (rt_event),
    .rt_flush        (rt_flush),
    .cycle_count     (cycle_count),
    .trace_ready     (original.trace_ready),
    .la_valid        (original.la_valid),
    .la_type         (original.la_type),
    .la_header       (original.la_header),
    .la_payload      (original.la_payload),
    .la_atom         (original.la_atom),
    .la_atom_last    (original.la_atom_last),
    .la_stamp        (original.la_stamp),
    .la_next_valid   (original.la_next_valid),
    .la_next_type    (original.la_next_type),
    .la_next_payload (original.la_next_payload),
    .la_next_stamp   (original.la_next_stamp),
    .la_next_vector  (original.la_next_vector),
    .la_next_count   (original.la_next_count),
    .la_next_sync    (original.la_next_sync),
    .la_head_plain   (original.la_head_plain),
    .la_head_settled (original.la_head_settled),
    .la_head_vector  (original.la_head_vector),
    .la_head_count   (original.la_head_count),
    .la_head_target  (original.la_head_target),
    .trace_restart   (original.trace_restart)
  );

  ingest_region_mutant u_mutant (
    .core_clk        (core_clk),
    .trc_clk         (trc_clk),
    .core_rst_n      (core_rst_n),
    .trc_rst_n       (trc_rst_n),
    .scan_en         (scan_en),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .la_read         (la_read),
    .la_take         (la_take),
    .la_head_read    (la_head_read),
    .la_next_read    (la_next_read),
    .la_next_take    (la_next_take),
    .rt_event        (rt_event),
    .rt_flush        (rt_flush),
    .cycle_count     (cycle_count),
    .trace_ready     (mutant.trace_ready),
    .la_valid        (mutant.la_valid),
    .la_type         (mutant.la_type),
    .la_header       (mutant.la_header),
    .la_payload      (mutant.la_payload),
    .la_atom         (mutant.la_atom),
    .la_atom_last    (mutant.la_atom_last),
    .la_stamp        (mutant.la_stamp),
    .la_next_valid   (mutant.la_next_valid),
    .la_next_type    (mutant.la_next_type),
    .la_next_payload (mutant.la_next_payload),
    .la_next_stamp   (mutant.la_next_stamp),
    .la_next_vector  (mutant.la_next_vector),
    .la_next_count   (mutant.la_next_count),
    .la_next_sync    (mutant.la_next_sync),
    .la_head_plain   (mutant.la_head_plain),
    .la_head_settled (mutant.la_head_settled),
    .la_head_vector  (mutant.la_head_vector),
    .la_head_count   (mutant.la_head_count),
    .la_head_target  (mutant.la_head_target),
    .trace_restart   (mutant.trace_restart)
  );

  // The decoder view compares the head count and target only while la_head_vector is
  // high, because the decoder reads them for nothing else, and lets a use arrive only
  // while a parsed packet waits to be retired.
  outputs_t compared;

  always_comb begin
    compared = mutant;
    if (DECODER_VIEW) begin
      assume (!rt_event || u_original.u_ingest.retire_q != u_original.u_ingest.scan_q);
      if (!original.la_head_vector) begin
        compared.la_head_count  = original.la_head_count;
        compared.la_head_target = original.la_head_target;
      end
    end
    assert (compared == original);
  end

endmodule
