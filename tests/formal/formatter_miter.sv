// The formatter region as written against its mutant, from the same inputs
module formatter_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        range_valid,
  input  logic [29:0] range_start,
  input  logic [29:0] range_last,
  input  logic [2:0]  range_reason,
  input  logic        range_first,
  input  logic        range_error_mark,
  input  logic [7:0]  range_stamp,
  input  logic        range_stamp_valid,
  input  logic        rec_ready,
  input  logic [7:0]  cycle_count,
  input  logic [31:0] buffer_read_data
);

  typedef struct packed {
    logic        range_ready;
    logic [31:0] rec_data;
    logic        rec_valid;
    logic        count_record;
    logic        latency_valid;
    logic [7:0]  latency;
    logic        status_records;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  formatter_region u_original (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .range_valid       (range_valid),
    .range_ready       (original.range_ready),
    .range_start       (range_start),
    .range_last        (range_last),
    .range_reason      (range_reason),
    .range_first       (range_first),
    .range_error_mark  (range_error_mark),
    .range_stamp       (range_stamp),
    .range_stamp_valid (range_stamp_valid),
    .rec_data          (original.rec_data),
    .rec_valid         (original.rec_valid),
    .rec_ready         (rec_ready),
    .cycle_count       (cycle_count),
    .count_record      (original.count_record),
    .latency_valid     (original.latency_valid),
    .latency           (original.latency),
    .status_records    (original.status_records)
  );

  formatter_region_mutant u_mutant (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .range_valid       (range_valid),
    .range_ready       (mutant.range_ready),
    .range_start       (range_start),
    .range_last        (range_last),
    .range_reason      (range_reason),
    .range_first       (range_first),
    .range_error_mark  (range_error_mark),
    .range_stamp       (range_stamp),
    .range_stamp_valid (range_stamp_valid),
    .rec_data          (mutant.rec_data),
    .rec_valid         (mutant.rec_valid),
    .rec_ready         (rec_ready),
    .cycle_count       (cycle_count),
    .count_record      (mutant.count_record),
    .latency_valid     (mutant.latency_valid),
    .latency           (mutant.latency),
    .status_records    (mutant.status_records)
  );

  // Record buffer pins. Both copies read the same free data (buffer_read_data), so the
  // buffer's contents and reads must agree at every edge where its port is selected.
  logic        original_clock;
  logic        original_write;
  logic [8:0]  original_write_address;
  logic [31:0] original_write_data;
  logic        original_read;
  logic [8:0]  original_read_address;
  logic        mutant_clock;
  logic        mutant_write;
  logic [8:0]  mutant_write_address;
  logic [31:0] mutant_write_data;
  logic        mutant_read;
  logic [8:0]  mutant_read_address;

  assign original_clock         = u_original.u_formatter.u_record_ram.u_sram.clk0;
  assign original_write         = !u_original.u_formatter.u_record_ram.u_sram.csb0;
  assign original_write_address = u_original.u_formatter.u_record_ram.u_sram.addr0;
  assign original_write_data    = u_original.u_formatter.u_record_ram.u_sram.din0;
  assign original_read          = !u_original.u_formatter.u_record_ram.u_sram.csb1;
  assign original_read_address  = u_original.u_formatter.u_record_ram.u_sram.addr1;
  assign mutant_clock           = u_mutant.u_formatter.u_record_ram.u_sram.clk0;
  assign mutant_write           = !u_mutant.u_formatter.u_record_ram.u_sram.csb0;
  assign mutant_write_address   = u_mutant.u_formatter.u_record_ram.u_sram.addr0;
  assign mutant_write_data      = u_mutant.u_formatter.u_record_ram.u_sram.din0;
  assign mutant_read            = !u_mutant.u_formatter.u_record_ram.u_sram.csb1;
  assign mutant_read_address    = u_mutant.u_formatter.u_record_ram.u_sram.addr1;

  logic        original_clock_q;
  logic        original_write_q;
  logic [8:0]  original_write_address_q;
  logic [31:0] original_write_data_q;
  logic        original_read_q;
  logic [8:0]  original_read_address_q;
  logic        mutant_clock_q;
  logic        mutant_write_q;
  logic [8:0]  mutant_write_address_q;
  logic [31:0] mutant_write_data_q;
  logic        mutant_read_q;
  logic [8:0]  mutant_read_address_q;
  logic [10:0] original_pins_unused;
  logic [10:0] mutant_pins_unused;

  step_delay u_original_pins (
    .d ({11'd0, original_clock, original_write, original_write_address, original_write_data,
         original_read, original_read_address}),
    .q ({original_pins_unused, original_clock_q, original_write_q, original_write_address_q,
         original_write_data_q, original_read_q, original_read_address_q})
  );

  step_delay u_mutant_pins (
    .d ({11'd0, mutant_clock, mutant_write, mutant_write_address, mutant_write_data,
         mutant_read, mutant_read_address}),
    .q ({mutant_pins_unused, mutant_clock_q, mutant_write_q, mutant_write_address_q,
         mutant_write_data_q, mutant_read_q, mutant_read_address_q})
  );

  logic original_edge;
  logic mutant_edge;

  assign original_edge = original_clock && !original_clock_q;
  assign mutant_edge   = mutant_clock && !mutant_clock_q;

  // outputs and buffer pins, and for cover runs rec_data changed after a reset
  always_comb begin
    assert (mutant == original);
    cover (mutant.rec_data != original.rec_data && u_original.core_reset_n);
    assert ((mutant_edge && mutant_write_q) == (original_edge && original_write_q));
    assert ((mutant_edge && mutant_read_q) == (original_edge && original_read_q));
    if (original_edge && original_write_q) begin
      assert (mutant_write_address_q == original_write_address_q);
      assert (mutant_write_data_q == original_write_data_q);
    end
    if (original_edge && original_read_q) begin
      assert (mutant_read_address_q == original_read_address_q);
    end
  end

endmodule

// The record buffer's SRAM, cut out. Its read data comes from a miter input by an
// upward reference, because the SystemVerilog reader drops the anyseq attribute and
// would leave the data undefined, which the proof script then sets to 0.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = formatter_miter.buffer_read_data;
endmodule
