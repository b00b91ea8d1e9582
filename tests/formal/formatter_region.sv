// Formatter with its clock gate and the core reset synchronizer, as the top connects them
module formatter_region (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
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
  output logic        status_records
);

  logic core_reset_n;
  logic formatter_clock_enable;
  logic formatter_clock;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_reset_n)
  );

  clock_gate u_gate_formatter (
    .clk_in      (core_clk),
    .enable      (formatter_clock_enable),
    .test_enable (scan_en),
    .clk_out     (formatter_clock)
  );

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

endmodule
