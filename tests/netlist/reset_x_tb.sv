// Control outputs of a layout netlist are known after reset, from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk;
  logic trc_clk;
  logic hclk;
  logic core_rst_n;
  logic trc_rst_n;
  logic hresetn;
  wire  trace_ready;
  wire  fill_ready;
  wire  miss_valid;
  wire  rec_valid;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  wire  [15:0] scan_out;
  int   checked;
  int   unknown;

  initial core_clk = 1'b0;
  always #6.6665 core_clk = ~core_clk;
  initial trc_clk = 1'b0;
  always #7.495 trc_clk = ~trc_clk;
  initial hclk = 1'b0;
  always #10 hclk = ~hclk;

  flamenco_trd dut (
    .core_clk(core_clk), .trc_clk(trc_clk), .hclk(hclk), .scan_clk(1'b0),
    .core_rst_n(core_rst_n), .trc_rst_n(trc_rst_n), .hresetn(hresetn),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .trace_data(32'h0), .trace_valid(1'b0), .trace_ready(trace_ready),
    .fill_data(64'h0), .fill_valid(1'b0), .fill_ready(fill_ready),
    .miss_valid(miss_valid), .miss_ready(1'b0), .miss_line(),
    .rec_data(), .rec_valid(rec_valid), .rec_ready(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(12'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hrdata(), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // Resets at the minimum lengths of the interface document, then 200 core cycles of idle
  // ports in which every control output must be 0 or 1.
  initial begin
    core_rst_n = 1'b0;
    trc_rst_n = 1'b0;
    hresetn = 1'b0;
    #60;
    core_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    #20;
    @(posedge hclk);
    hresetn = 1'b1;
    repeat (8) @(posedge core_clk);

    checked = 0;
    unknown = 0;
    repeat (200) begin
      @(negedge core_clk);
      checked++;
      if ($isunknown({trace_ready, fill_ready, miss_valid, rec_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
        if (unknown < 10)
          $display("at %0t: trace_ready %b fill_ready %b miss_valid %b rec_valid %b hreadyout %b hresp %b scan_out %h",
                   $time, trace_ready, fill_ready, miss_valid, rec_valid, ahb_hreadyout, ahb_hresp, scan_out);
        unknown++;
      end
    end

    if (unknown == 0)
      $display("RESET PASS: control outputs known in %0d cycles after reset", checked);
    else
      $error("RESET FAIL: control outputs unknown in %0d of %0d cycles", unknown, checked);
    $finish;
  end

endmodule
