// The block's testbench with the reset crossings watched at the core's inputs
`timescale 1ns / 1ps

module flamenco_trd_crossing_tb;

  flamenco_trd_tb bench ();

  // Every signal below must change at a CORE_CLK rise, in the same time step, unless the
  // core is in reset. core_rst_n resets the tracking with the lookahead, so it may act at
  // any point of the cycle. A change from trc_rst_n or hresetn between two rises reaches
  // registers that go on running and can be taken by some of them one cycle later.
  realtime core_rise = -1.0;

  always @(posedge bench.core_clk) core_rise = $realtime;

  function automatic string resets_low();
    string low;
    low = "";
    if (!bench.trc_rst_n) low = {low, " trc_rst_n"};
    if (!bench.hresetn) low = {low, " hresetn"};
    return low == "" ? "" : {", with", low, " low"};
  endfunction

  // The check waits 10 ps, so that a rise in the same time step is seen whatever the
  // order of the two processes.
  task automatic at_rise(input string name, input logic value);
    realtime changed;
    string low;
    changed = $realtime;
    low = resets_low();
    if (!bench.core_rst_n || !bench.dut.core_reset_n)
      return;
    fork
      begin
        #0.01;
        bench.checks++;
        if (core_rise != changed) begin
          bench.failures++;
          $display("FAIL %s: %s changed to %b %.3f ns after the CORE_CLK rise at %.3f ns%s", bench.case_name, name, value,
                   changed - core_rise, core_rise, low);
        end
      end
    join_none
  endtask

  // What each reset meets at the core, as it stood after the last CORE_CLK rise
  logic [1:0] lookahead_q;
  logic [3:0] configuration_q;

  always @(posedge bench.core_clk) begin
    #0.01;
    lookahead_q = {bench.dut.u_decoder.la_valid, bench.dut.u_decoder.la_next_valid};
    configuration_q = {bench.dut.u_decoder.cfg_decode_enable, bench.dut.u_config.cmd_clear,
                       bench.dut.u_decoder.cmd_resync, bench.dut.u_decoder.cmd_invalidate};
  end

  always @(negedge bench.trc_rst_n)
    if (bench.core_rst_n && $realtime > 0)
      $display("CROSSING trc_rst_n falls %.3f ns after a CORE_CLK rise, lookahead and next valid %b", $realtime - core_rise,
               lookahead_q);

  always @(negedge bench.hresetn)
    if (bench.core_rst_n && $realtime > 0)
      $display("CROSSING hresetn falls %.3f ns after a CORE_CLK rise, decode enable %b, clear, resync, invalidate %b",
               $realtime - core_rise, configuration_q[3], configuration_q[2:0]);

  // lookahead flags at the tracking
  always @(bench.dut.u_decoder.la_valid) at_rise("u_decoder.la_valid", bench.dut.u_decoder.la_valid);
  always @(bench.dut.u_decoder.la_next_valid) at_rise("u_decoder.la_next_valid", bench.dut.u_decoder.la_next_valid);
  always @(bench.dut.u_decoder.la_next_vector) at_rise("u_decoder.la_next_vector", bench.dut.u_decoder.la_next_vector);
  always @(bench.dut.u_decoder.la_next_sync) at_rise("u_decoder.la_next_sync", bench.dut.u_decoder.la_next_sync);
  always @(bench.dut.u_decoder.la_head_plain) at_rise("u_decoder.la_head_plain", bench.dut.u_decoder.la_head_plain);
  always @(bench.dut.u_decoder.la_head_vector) at_rise("u_decoder.la_head_vector", bench.dut.u_decoder.la_head_vector);
  always @(bench.dut.u_commit.la_valid) at_rise("u_commit.la_valid", bench.dut.u_commit.la_valid);

  // region clock gates, whose enables take the lookahead and the commands
  always @(bench.dut.u_gate_ingest.enable) at_rise("u_gate_ingest.enable", bench.dut.u_gate_ingest.enable);
  always @(bench.dut.u_gate_decoder.enable) at_rise("u_gate_decoder.enable", bench.dut.u_gate_decoder.enable);
  always @(bench.dut.u_gate_commit.enable) at_rise("u_gate_commit.enable", bench.dut.u_gate_commit.enable);
  always @(bench.dut.u_gate_cache.enable) at_rise("u_gate_cache.enable", bench.dut.u_gate_cache.enable);

  // configuration at the core
  always @(bench.dut.u_decoder.cfg_decode_enable)
    at_rise("u_decoder.cfg_decode_enable", bench.dut.u_decoder.cfg_decode_enable);
  always @(bench.dut.u_decoder.cmd_invalidate) at_rise("u_decoder.cmd_invalidate", bench.dut.u_decoder.cmd_invalidate);
  always @(bench.dut.u_decoder.cmd_resync) at_rise("u_decoder.cmd_resync", bench.dut.u_decoder.cmd_resync);
  always @(bench.dut.u_image_cache.cmd_invalidate)
    at_rise("u_image_cache.cmd_invalidate", bench.dut.u_image_cache.cmd_invalidate);
  always @(bench.dut.u_loop.cmd_resync) at_rise("u_loop.cmd_resync", bench.dut.u_loop.cmd_resync);
  always @(bench.dut.u_commit.cmd_resync) at_rise("u_commit.cmd_resync", bench.dut.u_commit.cmd_resync);
  always @(bench.dut.u_config.cmd_clear) at_rise("u_config.cmd_clear", bench.dut.u_config.cmd_clear);

endmodule
