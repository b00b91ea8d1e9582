// Ingest region clock gate: closed while the region idles, open for work and for scan_en
`timescale 1ns / 1ps

module ingest_gate_tb;

  logic core_clk = 1'b0;
  logic trc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic trc_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] trace_data = '0;
  logic trace_valid = 1'b0;
  logic trace_ready;
  logic la_valid;
  logic la_take = 1'b0;
  logic rt_event = 1'b0;
  logic core_reset_n;
  logic ingest_clock_enable;
  logic ingest_clock;
  int failures = 0;

  always #6.6665 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #7.495 trc_clk = ~trc_clk;
  end

  // region wiring as the top has it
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

  trd_ingest u_ingest (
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
    .la_type             (),
    .la_header           (),
    .la_payload          (),
    .la_atom             (),
    .la_atom_last        (),
    .la_stamp            (),
    .la_read             (la_take),
    .la_take             (la_take),
    .la_next_valid       (),
    .la_next_type        (),
    .la_next_payload     (),
    .la_next_stamp       (),
    .la_next_vector      (),
    .la_next_count       (),
    .la_next_sync        (),
    .la_head_plain       (),
    .la_head_vector      (),
    .la_head_count       (),
    .la_head_target      (),
    .la_head_read        (1'b0),
    .la_next_read        (1'b0),
    .la_next_take        (1'b0),
    .rt_event            (rt_event),
    .rt_flush            (1'b0),
    .cycle_count         (8'h00),
    .trace_restart       (),
    .ingest_clock_enable (ingest_clock_enable)
  );

  int gated_edges = 0;
  always @(posedge ingest_clock) gated_edges++;

  task automatic check(input bit good, input string name, input string detail);
    if (good)
      $display("CHECK %s PASS", name);
    else begin
      failures++;
      $display("CHECK %s FAIL: %s", name, detail);
    end
  endtask

  // edges of the region clock over the next core cycles
  task automatic count_edges(input int cycles, output int edges);
    int start;
    start = gated_edges;
    repeat (cycles) @(posedge core_clk);
    #1;
    edges = gated_edges - start;
  endtask

  task automatic send_word(input logic [31:0] word);
    @(posedge trc_clk);
    #1;
    trace_data = word;
    trace_valid = 1'b1;
    do @(posedge trc_clk); while (!trace_ready);
    #1;
    trace_valid = 1'b0;
  endtask

  initial begin
    int edges;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // idle after reset: no trace word, no take, no retire
    count_edges(200, edges);
    check(edges == 0, "idle_after_reset", $sformatf("%0d region clock edges in 200 idle core cycles", edges));

    // a sync packet waits at the lookahead, so the region works
    send_word(32'h1000_0000);
    send_word(32'h0000_1000);
    wait (la_valid);
    count_edges(20, edges);
    check(edges > 0, "open_for_a_packet", "no region clock edge while a packet waits at the lookahead");

    // the tracking takes the packet and retires it, and the region idles again
    @(posedge core_clk);
    #1;
    la_take = 1'b1;
    @(posedge core_clk);
    #1;
    la_take = 1'b0;
    rt_event = 1'b1;
    @(posedge core_clk);
    #1;
    rt_event = 1'b0;
    repeat (20) @(posedge core_clk);
    count_edges(200, edges);
    check(edges == 0, "idle_after_retire", $sformatf("%0d region clock edges in 200 idle core cycles", edges));

    // scan_en opens the gate
    scan_en = 1'b1;
    count_edges(20, edges);
    check(edges >= 19, "open_for_scan_en", $sformatf("%0d region clock edges in 20 core cycles", edges));
    scan_en = 1'b0;

    if (failures == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("GATE FAIL: watchdog");
    $finish;
  end

endmodule
