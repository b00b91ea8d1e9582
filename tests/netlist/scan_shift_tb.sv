// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST = 800;
  localparam int SHIFTS = 2 * MOST + 64;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int   length [CHAINS];
  logic [SHIFTS-1:0] sent [CHAINS];
  int   failures;

  initial clock = 1'b0;
  always #20 clock = ~clock;

  flamenco_trd dut (
    .core_clk(clock), .trc_clk(clock), .hclk(clock), .scan_clk(clock),
    .core_rst_n(1'b1), .trc_rst_n(1'b1), .hresetn(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .trace_data(32'h0), .trace_valid(1'b0), .trace_ready(),
    .fill_data(64'h0), .fill_valid(1'b0), .fill_ready(),
    .miss_valid(), .miss_ready(1'b0), .miss_line(),
    .rec_data(), .rec_valid(), .rec_ready(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr(12'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp()
  );

  // Each chain gets its own pseudo-random stream, so a chain that is cut, shortened,
  // lengthened or joined to another one shows a wrong bit at the expected delay.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++)
        sent[chain][bit_index] = $urandom(chain * 7919 + bit_index) & 1;
    end

    failures = 0;
    scan_in = '0;
    for (int step = 0; step < SHIFTS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][step];
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][step - length[chain] + 1]) begin
            if (failures < 20)
              $display("chain %0d: after %0d shifts scan_out is %b, sent %b", chain, step + 1,
                       scan_out[chain], sent[chain][step - length[chain] + 1]);
            failures++;
          end
        end
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains shifted %0d bits", CHAINS, SHIFTS);
    else
      $error("SCAN FAIL: %0d wrong bits", failures);
    $finish;
  end

endmodule
