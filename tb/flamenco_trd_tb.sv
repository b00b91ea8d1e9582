// Self-checking top-level testbench of flamenco_trd
`timescale 1ns / 1ps

module flamenco_trd_tb;

  // limits of the case memories
  localparam int IMAGE_WORDS = 65536;
  localparam int TRACE_WORDS = 4096;
  localparam int RECORD_WORDS = 4096;
  localparam int LINE_ENTRIES = 1024;
  localparam int RESTART_ENTRIES = 256;
  localparam int NONE = -1;

  // params.hex fields
  localparam int P_BASE = 0;
  localparam int P_IMAGE = 1;
  localparam int P_TRACE = 2;
  localparam int P_EXPECTED = 3;
  localparam int P_EXECUTED_LINES = 4;
  localparam int P_ALLOWED_LINES = 5;
  localparam int P_RESTARTS = 6;
  localparam int P_WINDOW_START = 7;
  localparam int P_WINDOW_END = 8;
  localparam int P_FLAGS = 9;
  localparam int P_PACKETS = 10;
  localparam int P_ERRORS = 11;
  localparam int P_PAUSE_INDEX = 12;
  localparam int P_PAUSE_CYCLES = 13;

  localparam int FLAG_RATE = 1;
  localparam int FLAG_LATENCY = 2;
  localparam int FLAG_ERRORS = 4;
  localparam int FLAG_RECOVERY = 16;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_EP_COUNT = 12'h010;
  localparam logic [11:0] REG_RECORD_COUNT = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] REG_LAT_MAX = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h464C_4D31;

  localparam int LATENCY_LIMIT = 20;

  // The specification's latency budget on hits is the sum of its pipeline steps, 18 cycles.
  // Its floor is for an exception or sync whose location counts five or more: the packet is
  // read when the count is four short, three execute packets are decoded before the range
  // ends, and retire (2) and the record pipeline (4) follow.
  localparam int LATENCY_BUDGET = 18;
  localparam int LATENCY_FLOOR = 9;
  localparam int FLOOR_AHEAD = 40;

  // Recovery after an error mark, from the handshake of the restarting sync packet's first word
  // to the first word of its first record, on hits. The specification's section "Decoder clock
  // gate" keeps the decoder clocked while it has work, so the bound is the worst figure seen
  // with that gate held open, plus 4. That worst figure (100 cycles, in errors_b) is set by a
  // sync packet that waits in the FIFO while the tracking before the error goes on.
  localparam int RECOVERY_LIMIT = 104;

  // clocks
  real core_period = 13.333;
  real trace_period = 14.99;
  real ahb_period = 20.0;
  logic core_clk = 1'b0;
  logic trc_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(trace_period / 2.0) trc_clk = ~trc_clk;
  end

  real last_core_rise = 0.0;
  always @(posedge core_clk) last_core_rise = $realtime;

  // HCLK is exactly 1.5 CORE_CLK periods, so a steady clock would meet CORE_CLK at two phases
  // only. Each half period is stretched by up to 50 ps, never shortened, so that the phase
  // drifts while no cycle is faster than 20 ns. The draw has its own seed to leave the other
  // random choices as they were.
  int hclk_seed = 5;

  initial begin
    #5.3;
    forever begin
      #(ahb_period / 2.0 + real'(($random(hclk_seed) & 32'h7FFF_FFFF) % 51) / 1000.0);
      hclk = ~hclk;
    end
  end

  // design
  logic core_rst_n = 1'b0;
  logic trc_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [15:0] scan_out;
  logic [31:0] trace_data = '0;
  logic trace_valid = 1'b0;
  logic trace_ready;
  logic [63:0] fill_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [23:0] miss_line;
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hready;
  logic other_slave_wait = 1'b0;
  logic ahb_hresp;

  flamenco_trd dut (
    .core_clk(core_clk),
    .trc_clk(trc_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .trc_rst_n(trc_rst_n),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .trace_data(trace_data),
    .trace_valid(trace_valid),
    .trace_ready(trace_ready),
    .fill_data(fill_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // Bus ready: another slave on the bus can hold it low while it extends its own data phase.
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  // results
  string test_name = "workload";
  string case_name = "";
  int failures = 0;
  int case_failures = 0;
  int checks = 0;

  task automatic fail(input string what);
    failures++;
    case_failures++;
    $display("FAIL %s: %s at %.1f ns", case_name, what, $realtime);
  endtask

  task automatic check(input bit good, input string name, input string detail = "");
    checks++;
    if (good)
      $display("CHECK %s PASS", name);
    else begin
      fail({name, " ", detail});
      $display("CHECK %s FAIL", name);
    end
  endtask

  // case memories
  logic [31:0] params [16];
  logic [31:0] image_mem [IMAGE_WORDS];
  logic [31:0] trace_mem [TRACE_WORDS];
  logic [31:0] expect_mem [RECORD_WORDS];
  logic [31:0] annot_mem [3 * RECORD_WORDS];
  logic [31:0] lines_mem [LINE_ENTRIES];
  logic [31:0] restart_mem [2 * RESTART_ENTRIES];
  longint image_base;
  int image_count;
  int trace_count;
  int expect_count;
  int executed_lines;
  int allowed_lines;
  int restart_count;
  int case_flags;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    case_failures = 0;
    foreach (params[i]) params[i] = '0;
    foreach (trace_mem[i]) trace_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    foreach (lines_mem[i]) lines_mem[i] = '1;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "image.hex"}, image_mem);
    $readmemh({folder, "trace.hex"}, trace_mem);
    $readmemh({folder, "expected.hex"}, expect_mem);
    $readmemh({folder, "annot.hex"}, annot_mem);
    $readmemh({folder, "lines.hex"}, lines_mem);
    if (params[P_RESTARTS] != 0)
      $readmemh({folder, "restart.hex"}, restart_mem);
    image_base = longint'(params[P_BASE]);
    image_count = params[P_IMAGE];
    trace_count = params[P_TRACE];
    expect_count = params[P_EXPECTED];
    executed_lines = params[P_EXECUTED_LINES];
    allowed_lines = params[P_ALLOWED_LINES];
    restart_count = params[P_RESTARTS];
    case_flags = params[P_FLAGS];
    if (trace_count == 0 || expect_count == 0 || trace_count > TRACE_WORDS || expect_count > RECORD_WORDS)
      fail($sformatf("case files missing or too large (trace %0d, records %0d)", trace_count, expect_count));
  endtask

  function automatic logic [31:0] image_word(input longint address);
    longint index;
    index = (address - image_base) / 4;
    if (index < 0 || index >= longint'(image_count))
      return 32'h0;
    return image_mem[index[15:0]];
  endfunction

  // core cycle count
  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ahb_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // trace driver
  int trace_pos = 0;
  int trace_end = 0;
  int trace_throttle = 0;
  int pause_index = NONE;
  int pause_cycles = 0;
  int pause_until = 0;
  bit pause_done = 1'b0;
  int accept_cycle [TRACE_WORDS];

  always @(posedge trc_clk) begin
    if (trace_valid && trace_ready) begin
      if (!core_rst_n || !trc_rst_n)
        fail("trace word taken while a reset is asserted");
      accept_cycle[trace_pos] = core_cycle;
      trace_pos = trace_pos + 1;
      trace_valid <= 1'b0;
    end
    if (trace_ready && (!core_rst_n || !trc_rst_n))
      fail("trace_ready high during reset");
    #0.5;
    if (!trace_valid && trace_pos < trace_end) begin
      if (trace_pos == pause_index && !pause_done) begin
        if (pause_until == 0)
          pause_until = core_cycle + pause_cycles;
        if (core_cycle >= pause_until)
          pause_done = 1'b1;
      end
      if ((trace_pos != pause_index || pause_done) && $urandom_range(99) >= trace_throttle) begin
        trace_data <= trace_mem[trace_pos];
        trace_valid <= 1'b1;
      end
    end
  end

  // fill responder
  int fill_latency = 4;
  int fill_gap_percent = 0;
  int miss_ready_delay = 0;
  bit fill_busy = 1'b0;
  int fill_line = 0;
  int fill_beat = 0;
  int fill_wait = 0;
  int miss_ready_wait = 0;
  int miss_requests = 0;
  bit lines_requested [int];
  int request_cycles [$];
  int fill_end_cycles [$];

  // The cache's 64 line slots, replaced in round-robin order from slot 0 after a core reset.
  // A line may be requested again only once its slot has been taken by another line.
  int held_line [64];
  int victim = 0;
  bit miss_held = 1'b0;
  logic [23:0] miss_line_held;

  function automatic bit line_allowed(input logic [23:0] line);
    for (int i = 0; i < allowed_lines; i++)
      if (lines_mem[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // every line invalidated but the one being filled, if any
  task automatic forget_requests(input int keep = NONE);
    foreach (held_line[i])
      if (held_line[i] != keep)
        held_line[i] = NONE;
  endtask

  task automatic cache_reset();
    forget_requests();
    victim = 0;
  endtask

  initial cache_reset();

  always @(posedge core_clk) begin
    // requests
    if (miss_held && (!miss_valid || miss_line != miss_line_held) && core_rst_n)
      fail("miss_valid or miss_line changed before the request was taken");
    miss_held = miss_valid && !miss_ready && core_rst_n;
    miss_line_held = miss_line;
    if (miss_valid && !core_rst_n)
      fail("miss_valid high during core reset");
    if (fill_ready && !core_rst_n)
      fail("fill_ready high during core reset");
    if (miss_valid && miss_ready) begin
      if (fill_busy)
        fail($sformatf("second line request (0x%06x) while line 0x%06x is outstanding", miss_line, fill_line));
      if (!line_allowed(miss_line))
        fail($sformatf("line 0x%06x requested but never needed on the path", miss_line));
      foreach (held_line[i])
        if (held_line[i] == int'(miss_line))
          fail($sformatf("line 0x%06x requested while the cache still holds it", miss_line));
      held_line[victim] = int'(miss_line);
      victim = (victim + 1) % 64;
      lines_requested[int'(miss_line)] = 1'b1;
      request_cycles.push_back(core_cycle);
      miss_requests++;
      fill_busy = 1'b1;
      fill_line = int'(miss_line);
      fill_beat = 0;
      fill_wait = fill_latency;
    end

    // beats
    if (fill_valid && fill_ready) begin
      fill_beat++;
      fill_valid <= 1'b0;
      if (fill_beat == 32) begin
        fill_busy = 1'b0;
        fill_end_cycles.push_back(core_cycle);
      end
    end
    if (fill_ready && !fill_busy && core_rst_n && !fill_valid)
      fail("fill_ready high with no line requested");
    if (!core_rst_n) begin
      fill_busy = 1'b0;
      fill_valid <= 1'b0;
    end

    if (miss_valid && miss_ready)
      miss_ready_wait = miss_ready_delay == 0 ? 0 : $urandom_range(miss_ready_delay);
    #1;
    if (miss_ready_wait > 0) begin
      miss_ready_wait--;
      miss_ready <= 1'b0;
    end else
      miss_ready <= miss_valid && !fill_busy && core_rst_n;
    if (fill_busy && !fill_valid && core_rst_n) begin
      if (fill_wait > 0)
        fill_wait--;
      else if ($urandom_range(99) >= fill_gap_percent) begin
        fill_data <= {image_word((longint'(fill_line) << 8) + 8 * fill_beat + 4),
                      image_word((longint'(fill_line) << 8) + 8 * fill_beat)};
        fill_valid <= 1'b1;
      end
    end
  end

  // record checker
  int rec_index = 0;
  int rec_seen = 0;
  int rec_time [RECORD_WORDS];
  int backpressure = 0;
  int stall_until = 0;
  int mismatch_reports = 0;
  bit hunting = 1'b0;
  bit hunt_allow_half = 1'b0;
  bit hunt_buffer_kept = 1'b0;
  bit hunt_dropped = 1'b0;
  int hunt_target = 0;
  int hunt_earlier [$];
  int hunt_prefix_end = 0;
  int hunt_restart = 0;
  bit rec_held = 1'b0;
  logic [31:0] rec_data_held;
  logic [31:0] last_word;
  int last_rec_cycle = 0;
  bit show_records = 1'b0;

  function automatic string describe(input logic [31:0] word);
    case (word[31:30])
      2'd0: return $sformatf("short reason %0d offset %0d length %0d", word[29:27],
                             $signed(word[26:12]), word[11:0] + 1);
      2'd1: return $sformatf("long head 0x%08x", {word[29:0], 2'b00});
      2'd2: return $sformatf("long tail reason %0d length %0d", word[29:27], word[26:0] + 1);
      default: return word[29:27] == 0 ? $sformatf("repeat mark %0d", word[26:0]) : "error mark";
    endcase
  endfunction

  task automatic take_word(input logic [31:0] word);
    rec_seen++;
    if (hunting) begin
      // After trc_rst_n the records already written may go on, then the restart's first
      // record follows. core_rst_n clears the record buffer, so nothing written before it leaves.
      // After a resync the records kept stop short of the restart's sync record, since the
      // dropped tracking never reaches that sync.
      if (hunt_buffer_kept && rec_index < hunt_target - int'(hunt_dropped) && word == expect_mem[rec_index]) begin
        rec_time[rec_index] = core_cycle;
        rec_index++;
        last_word = word;
        return;
      end

      // A restart between two trace resets may have written its first records before the
      // second one took effect, and those still leave.
      for (int i = 0; i < hunt_earlier.size(); i++)
        if (hunt_buffer_kept && word == expect_mem[hunt_earlier[i]]
            && (hunt_target >= expect_count || word != expect_mem[hunt_target])) begin
          rec_index = hunt_earlier[i];
          repeat (i + 1) void'(hunt_earlier.pop_front());
          $display("NOTE %s: record word %0d leaves from the restart before the last trace reset", case_name,
                   rec_index);
          rec_time[rec_index] = core_cycle;
          rec_index++;
          last_word = word;
          return;
        end
      if (last_word[31:30] == 2'd1 && !hunt_allow_half)
        fail("long head left without its tail before the restart");
      hunt_prefix_end = rec_index;
      rec_index = hunt_dropped ? restart_taking(word) : hunt_target;
      hunt_restart = rec_index;
      hunting = 1'b0;
      hunt_earlier.delete();
    end
    if (rec_index >= expect_count) begin
      fail($sformatf("extra record word %08x (%s)", word, describe(word)));
    end else if (word !== expect_mem[rec_index]) begin
      if (mismatch_reports < 6)
        fail($sformatf("record word %0d: expected %08x (%s), seen %08x (%s)", rec_index, expect_mem[rec_index],
                       describe(expect_mem[rec_index]), word, describe(word)));
      else
        failures++;
      mismatch_reports++;
    end
    if (rec_index < RECORD_WORDS)
      rec_time[rec_index] = core_cycle;
    rec_index++;
    last_word = word;
  endtask

  // first record of the first sync packet at or after a trace word
  function automatic int restart_after(input int trace_index);
    for (int r = 0; r < restart_count; r++)
      if (int'(restart_mem[2 * r]) >= trace_index)
        return restart_mem[2 * r + 1];
    return expect_count;
  endfunction

  // Restart after a resync: the first sync packet past the records kept and up to hunt_target
  // whose first record word is this one. Any other word is compared against hunt_target's.
  function automatic int restart_taking(input logic [31:0] word);
    for (int r = 0; r < restart_count; r++) begin
      int first;
      first = restart_mem[2 * r + 1];
      if (first > rec_index && first <= hunt_target && first < expect_count && expect_mem[first] == word)
        return first;
    end
    return hunt_target;
  endfunction

  // record words of the ranges that end within the first `packets` execute packets
  function automatic int words_within(input int packets);
    int count;
    count = 0;
    while (count < expect_count && int'(annot_mem[3 * count]) <= packets)
      count++;
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (rec_held && (!rec_valid || rec_data != rec_data_held) && core_rst_n)
      fail("rec_valid or rec_data changed before the word was taken");
    rec_held = rec_valid && !rec_ready && core_rst_n;
    rec_data_held = rec_data;
    if (rec_valid && !core_rst_n)
      fail("rec_valid high during core reset");
    if (rec_valid && rec_ready && core_rst_n) begin
      if (show_records)
        $display("RECORD %0d cycle %0d %08x %s packets %0d", rec_index, core_cycle, rec_data, describe(rec_data),
                 rec_index < RECORD_WORDS ? annot_mem[3 * rec_index] : 0);
      take_word(rec_data);
      last_rec_cycle = core_cycle;
    end
    #1;
    case (backpressure)
      0: rec_ready <= 1'b1;
      1: rec_ready <= $urandom_range(1) == 1;
      2: rec_ready <= core_cycle >= stall_until;
      3: rec_ready <= (core_cycle % 4) == 0;
      default: rec_ready <= 1'b1;
    endcase
  end

  // Core-side outputs held through core_rst_n
  // The reset holds every core-side register from its assertion to its release, so once the
  // assertion has acted, rec_data and miss_line keep their values until core_rst_n rises.
  logic [31:0] rec_data_at_reset;
  logic [23:0] miss_line_at_reset;

  always @(negedge core_rst_n) begin
    #1;
    rec_data_at_reset = rec_data;
    miss_line_at_reset = miss_line;
    while (!core_rst_n) begin
      @(posedge core_clk or posedge core_rst_n);
      #0.1;
      if (!core_rst_n && rec_data !== rec_data_at_reset)
        fail($sformatf("rec_data moved from %08x to %08x during core reset", rec_data_at_reset, rec_data));
      if (!core_rst_n && miss_line !== miss_line_at_reset)
        fail($sformatf("miss_line moved from %06x to %06x during core reset", miss_line_at_reset, miss_line));
    end
  end

  // AHB-Lite master
  task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size = 3'd2);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_finish(output logic [31:0] data, input logic [31:0] write_data);
    // the address phase is taken at this edge
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    @(posedge hclk);
    while (!ahb_hready) @(posedge hclk);
    data = ahb_hrdata;
    if (ahb_hresp)
      fail("AHB transfer answered with ERROR");
    #1;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    @(posedge hclk);
    #1;
    ahb_address(address, 1'b1, size);
    ahb_finish(unused, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    @(posedge hclk);
    #1;
    ahb_address(address, 1'b0, size);
    ahb_finish(data, 32'h0);
  endtask

  // An address phase offered while another slave holds HREADY low, with that slave's write data
  // on the bus, and taken at the first edge after HREADY rises
  task automatic ahb_waited(input logic [11:0] address, input bit write, input int waits, output logic [31:0] data,
                            input logic [31:0] write_data = 32'h0);
    @(posedge hclk);
    #1;
    other_slave_wait = 1'b1;
    ahb_hwdata = ~write_data;
    ahb_address(address, write);
    ahb_cycles(waits);
    #1;
    other_slave_wait = 1'b0;
    ahb_finish(data, write_data);
  endtask

  // two-beat incrementing read burst, NONSEQ then SEQ; each word is taken in the middle of its data phase
  task automatic ahb_read_burst(input logic [11:0] address, output logic [31:0] first, output logic [31:0] second);
    @(posedge hclk);
    #1;
    ahb_address(address, 1'b0);
    @(posedge hclk);
    #1;
    ahb_haddr = address + 12'h4;
    ahb_htrans = 2'b11;
    @(negedge hclk);
    first = ahb_hrdata;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    second = ahb_hrdata;
    @(posedge hclk);
    #1;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    // status and counters reach HCLK at most 12 core and 6 HCLK cycles late (21 core cycles here)
    core_cycles(14);
    ahb_cycles(5);
    ahb_read(address, data);
  endtask

  // resets
  // At the minimum lengths (60 ns, and 4 HCLK and 4 CORE_CLK cycles for hresetn) when asked.
  task automatic release_all(input bit shortest = 1'b0);
    core_rst_n = 1'b0;
    trc_rst_n = 1'b0;
    hresetn = 1'b0;
    if (shortest)
      #60;
    else
      core_cycles(8);
    core_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    if (shortest) begin
      repeat (2) @(posedge hclk);
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_cycles(8);
  endtask

  // one case from start to its last record
  int expected_lost = 0;
  bit counts_exact = 1'b1;
  bit counts_since_reset = 1'b0;
  int records_before_reset = 0;
  int misses_before_reset = 0;
  int timeout_cycles = 0;

  task automatic start_case(input string name, input bit fresh = 1'b1);
    load_case(name);
    if (fresh) begin
      // drop the tracking left at the end of the last case, its lines and its counts
      ahb_write(REG_COMMAND, 32'h7);
      ahb_cycles(6);
      core_cycles(12);
      forget_requests();
      miss_requests = 0;
      lines_requested.delete();
    end
    request_cycles.delete();
    fill_end_cycles.delete();
    rec_index = 0;
    rec_seen = 0;
    mismatch_reports = 0;
    hunting = 1'b0;
    hunt_dropped = 1'b0;
    hunt_earlier.delete();
    counts_exact = 1'b1;
    counts_since_reset = 1'b0;
    records_before_reset = 0;
    misses_before_reset = 0;
    last_word = '0;
    pause_index = params[P_PAUSE_INDEX] == 32'hFFFF_FFFF ? NONE : int'(params[P_PAUSE_INDEX]);
    pause_cycles = params[P_PAUSE_CYCLES];
    pause_until = 0;
    pause_done = 1'b0;
    trace_pos = 0;
    trace_end = trace_count;
    lat_clear_cycle = core_cycle;
    timeout_cycles = 4 * (params[P_PACKETS] + 80 * executed_lines + 4 * trace_count + pause_cycles) + 2000;
    if (backpressure == 2)
      timeout_cycles += stall_until - core_cycle;
    $display("CASE %s: %0d trace words, %0d record words, %0d packets", name, trace_count, expect_count,
             params[P_PACKETS]);
  endtask

  task automatic wait_records(input string name);
    int start;
    start = core_cycle;
    while (rec_index < expect_count && core_cycle - start < timeout_cycles)
      @(posedge core_clk);
    check(rec_index >= expect_count, {name, ".no_hang"},
          $sformatf("%0d of %0d record words after %0d cycles (trace at word %0d of %0d)", rec_index, expect_count,
                    core_cycle - start, trace_pos, trace_count));
    core_cycles(120);
    check(rec_index == expect_count && case_failures == 0, {name, ".records"},
          $sformatf("%0d words seen, %0d failures", rec_seen, case_failures));
  endtask

  task automatic check_counts(input string name, input bit misses_exact = 1'b1);
    logic [31:0] value;
    bit errors;
    errors = (case_flags & FLAG_ERRORS) != 0;
    check(!fill_busy && !miss_valid, {name, ".fill_idle"});
    if (!errors && misses_exact)
      check(lines_requested.num() == executed_lines, {name, ".miss_lines"},
            $sformatf("%0d lines requested, %0d on the path", lines_requested.num(), executed_lines));
    if (!counts_exact) begin
      // core_rst_n clears the counters and trc_rst_n keeps them
      if (counts_since_reset) begin
        read_register(REG_RECORD_COUNT, value);
        check(value == rec_seen - records_before_reset, {name, ".RECORD_COUNT_after_reset"},
              $sformatf("reads %0d, %0d words left since the counters were cleared", value,
                        rec_seen - records_before_reset));
        read_register(REG_MISS_COUNT, value);
        check(value == miss_requests - misses_before_reset, {name, ".MISS_COUNT_after_reset"},
              $sformatf("reads %0d, bench saw %0d", value, miss_requests - misses_before_reset));
      end
      return;
    end
    read_register(REG_RECORD_COUNT, value);
    check(value == expect_count, {name, ".RECORD_COUNT"}, $sformatf("reads %0d, %0d words left", value, expect_count));
    read_register(REG_ERROR_COUNT, value);
    check(value == params[P_ERRORS], {name, ".ERROR_COUNT"}, $sformatf("reads %0d, model %0d", value, params[P_ERRORS]));
    if (!errors) begin
      read_register(REG_EP_COUNT, value);
      check(value == params[P_PACKETS], {name, ".EP_COUNT"}, $sformatf("reads %0d, model %0d", value, params[P_PACKETS]));
    end
    if (!errors && misses_exact) begin
      read_register(REG_MISS_COUNT, value);
      check(value == miss_requests, {name, ".MISS_COUNT"}, $sformatf("reads %0d, bench saw %0d", value, miss_requests));
    end
    read_register(REG_STATUS, value);
    check(value[3:0] == {2'b00, params[P_ERRORS] != 0, 1'b1}, {name, ".STATUS"}, $sformatf("reads %0h", value));
    begin
      logic [7:0] lat_max;
      check_lat_max(name, 0, lat_max);
    end
  endtask

  // decode rate over the case's window of whole passes, on hits
  real last_rate = 0.0;

  task automatic check_rate(input string name);
    int first;
    int last;
    longint packets;
    longint placed;
    longint cycles;
    first = params[P_WINDOW_START];
    last = params[P_WINDOW_END];
    // Both ends are the first word of the same record in different passes, so the record pipeline's
    // delay cancels and the cycle count between them is the decode time of the packets between.
    packets = longint'(annot_mem[3 * last]) - longint'(annot_mem[3 * first]);
    cycles = rec_time[last] - rec_time[first];
    last_rate = cycles > 0 ? real'(packets) / real'(cycles) : 0.0;

    // The model's cycles on the cost table's rows are only printed beside a failure.
    placed = longint'(annot_mem[3 * last + 2]) - longint'(annot_mem[3 * first + 2]) - packets;
    check(cycles > 0 && cycles <= packets, {name, ".decode_rate"},
          {$sformatf("%0d packets in %0d core cycles, %.4f a cycle, ", packets, cycles, last_rate),
           $sformatf("%0d cycles over, of which the model places %0d on rows of the cost table", cycles - packets,
                     placed)});
    $display("RATE %s %.4f (%0d packets, %0d cycles)", name, last_rate, packets, cycles);
  endtask

  // latency: LAT_MAX against the bench's own bound from trace port to record port
  int last_latency = 0;
  int lat_clear_cycle = 0;

  task automatic clear_after_window_start();
    int first;
    first = params[P_WINDOW_START];
    while (rec_index <= first) @(posedge core_clk);
    ahb_write(REG_COMMAND, 32'h4);
    lat_clear_cycle = core_cycle;
  endtask

  // Count of the location right before the packet that starts at trace word `packet`, or 0.
  // Idle words are skipped, and every defined two-word type takes its second word along.
  function automatic int location_before(input int packet);
    int index;
    int previous;
    index = 0;
    previous = NONE;
    while (index < packet) begin
      logic [3:0] kind;
      kind = trace_mem[index][31:28];
      if (kind != 4'd0)
        previous = index;
      index += (kind == 4'd1 || kind == 4'd3 || kind == 4'd4 || kind == 4'd6) ? 2 : 1;
    end
    if (index != packet || previous == NONE || trace_mem[previous][31:28] != 4'd5)
      return 0;
    return int'(trace_mem[previous][27:0]);
  endfunction

  // LAT_MAX against the port-to-port time of the discontinuity records from word `first` on
  task automatic check_lat_max(input string name, input int first, output logic [7:0] lat_max);
    logic [31:0] value;
    int bound;
    int count;
    int floored;
    bound = 0;
    count = 0;
    floored = 0;
    for (int i = first; i < expect_count; i++) begin
      int packet;
      packet = annot_mem[3 * i + 1];
      if (annot_mem[3 * i + 1] != 32'hFFFF_FFFF) begin
        logic [3:0] kind;
        count++;
        if (rec_time[i] - accept_cycle[packet] > bound)
          bound = rec_time[i] - accept_cycle[packet];

        // An exception or sync that stood in the FIFO long before its record left was read
        // at the count of four short. One that came later was read at once, and its record
        // still left more than the floor after it. The record must leave well after the last
        // clear, which takes up to 8 core and 4 HCLK cycles.
        kind = trace_mem[packet][31:28];
        if ((kind == 4'd1 || kind == 4'd6) && backpressure == 0 && location_before(packet) >= 5
            && rec_time[i] - accept_cycle[packet + 1] >= FLOOR_AHEAD && rec_time[i] - lat_clear_cycle > 20)
          floored++;
      end
    end
    read_register(REG_LAT_MAX, value);
    lat_max = value[7:0];
    check(count == 0 || value[7:0] != 0, {name, ".lat_max_set"}, $sformatf("%0d discontinuity records", count));
    check(value[7:0] <= bound, {name, ".lat_max_bound"}, $sformatf("LAT_MAX %0d, port-to-port bound %0d", value[7:0], bound));
    if (floored > 0)
      check(value[7:0] >= LATENCY_FLOOR, {name, ".lat_max_floor"},
            $sformatf("LAT_MAX %0d with %0d exception or sync records read ahead", value[7:0], floored));
    $display("LATENCY %s LAT_MAX %0d, bench bound %0d over %0d records, %0d held to the floor", name, value[7:0],
             bound, count, floored);
  endtask

  task automatic check_latency(input string name);
    logic [7:0] lat_max;
    check_lat_max(name, params[P_WINDOW_START] + 1, lat_max);
    last_latency = int'(lat_max);
    check(lat_max <= LATENCY_LIMIT, {name, ".latency"}, $sformatf("LAT_MAX %0d cycles", lat_max));
    check(lat_max <= LATENCY_BUDGET, {name, ".latency_budget"}, $sformatf("LAT_MAX %0d cycles", lat_max));
  endtask

  // restart after each error mark
  task automatic check_recovery(input string name);
    int worst;
    int counted;
    worst = 0;
    counted = 0;
    for (int r = 0; r < restart_count; r++) begin
      int sync;
      int first;
      int start;
      int cycles;
      bit filled;
      sync = restart_mem[2 * r];
      first = restart_mem[2 * r + 1];
      if (first == 0 || first >= expect_count || expect_mem[first - 1][31:27] != 5'b11001)
        continue;
      start = accept_cycle[sync];
      cycles = rec_time[first] - start;

      // on hits only when no line was being requested or filled in between
      filled = 1'b0;
      foreach (request_cycles[i])
        if (request_cycles[i] <= rec_time[first]
            && (i >= fill_end_cycles.size() || fill_end_cycles[i] >= start))
          filled = 1'b1;
      $display("RECOVERY %s sync at word %0d: %0d cycles, error mark left %0d cycles after the sync%s", name, sync,
               cycles, rec_time[first - 1] - start, filled ? ", with a fill" : "");
      if (!filled) begin
        counted++;
        if (cycles > worst)
          worst = cycles;
      end
    end
    if (counted > 0)
      check(worst <= RECOVERY_LIMIT, {name, ".recovery"},
            $sformatf("%0d cycles from the sync packet to its first record, %0d allowed", worst, RECOVERY_LIMIT));
    $display("RECOVERY %s worst %0d cycles over %0d restarts on hits", name, worst, counted);
  endtask

  task automatic run_case(input string name, input bit measure = 1'b1);
    start_case(name);
    if (measure && (case_flags & (FLAG_RATE | FLAG_LATENCY)) != 0)
      fork
        clear_after_window_start();
      join_none
    wait_records(name);
    if (measure && (case_flags & (FLAG_RATE | FLAG_LATENCY)) != 0)
      counts_exact = 1'b0;
    check_counts(name);
    if (measure && (case_flags & FLAG_RATE) != 0 && backpressure == 0)
      check_rate(name);
    if (measure && (case_flags & FLAG_LATENCY) != 0 && backpressure == 0)
      check_latency(name);
    if (measure && (case_flags & FLAG_RECOVERY) != 0 && backpressure == 0 && trace_throttle == 0)
      check_recovery(name);
  endtask

  // runs

  task automatic test_workload();
    run_case("workload");
    $display("FIGURE decode_rate %.3f", last_rate);
    $display("FIGURE discontinuity_latency_cycles %0d", last_latency);
    $display("FIGURE cycles %0d", core_cycle);

    // an exception inside a loop's replayed iterations, after the figures
    run_case("loop_exception");
  endtask

  task automatic test_review_a();
    run_case("r1_line_end");
    run_case("r2_return_end");
    run_case("r3_lookahead");
    run_case("r4_branch_chains");
    run_case("r5_full_width");
    run_case("return_delay_branch");
    run_case("delay_slot_reads");
    run_case("first_slot_delay");
    run_case("r11_nop_chains");
    run_case("r11_jump_chains");
    run_case("r12_fill_last_packet");
    run_case("r13_long_runs");
    run_case("r15_nop_delay_slots");
    run_case("far_banks");
    // rate windows of the cost table's rows and of the rings
    test_rate_rows();
    test_rate_cases();
  endtask

  task automatic test_review_b();
    run_case("s1_exception_60");
    run_case("s2_late_atom");
    run_case("s3_wide_not_taken");
    run_case("s4_self_loop");
    run_case("s6_two_line_return");
  endtask

  task automatic test_protocol();
    run_case("m1_idle_words");
    run_case("m2_six_in_flight");
    run_case("m3_two_atoms");
    run_case("m4_nop_cut");
    run_case("second_branch");
    run_case("m5_target_miss");
    run_case("m6_late_atom_at_effect");
    run_case("m7_line_end_branch");
    // decoder fault cases
    test_tracking();
  endtask

  // one row of the specification's decode-cost table in every turn
  task automatic test_rate_rows();
    string names [27] = '{
      "own_packet_straight", "own_packet_line_end", "own_packet_target", "own_packet_target_indirect",
      "own_packet_target_nop9", "behind_not_taken", "behind_taken", "behind_target", "behind_loop",
      "pair_location_1", "pair_location_2", "pair_location_3", "pair_location_3_flight", "pair_location_3_effect",
      "chain_two", "chain_three", "chain_six", "second_branch_delay", "second_branch_nop3", "second_branch_nop4",
      "second_branch_flight", "second_branch_third", "second_branch_third_delay", "beyond_slot2_location2",
      "beyond_slot5_location2", "beyond_slot3_location1", "beyond_slot7_location1"};
    foreach (names[i])
      run_case(names[i]);
  endtask

  task automatic test_tracking();
    run_case("loc_names_target");
    run_case("loc_names_fused_target");
    run_case("stale_entry_wide_target");
    run_case("stale_entry_random_1");
    run_case("stale_entry_random_3");
    run_case("stale_entry_random_5");
    run_case("stale_entry_random_6");
    run_case("dropped_read_ahead");
    run_case("restart_unusable_after_loop");
    run_case("loop_body_line_end");
    run_case("replace_after_stall");
    run_case("named_vector_packet");
    run_case("named_after_used_packet");
    run_case("named_after_used_packet_pause");
    run_case("named_at_start_sync");
    run_case("named_vector_after_atoms");
    run_case("named_vector_after_loop");
    run_case("named_vector_late_exception");
    run_case("named_other_at_sync");
    run_case("named_other_at_vector");
    run_case("named_late_location");
    run_case("named_late_location_pause");
    run_case("named_late_exception");
    run_case("named_late_exception_pause");
    run_case("named_other_after_loop");
  endtask

  task automatic test_stress();
    backpressure = 1;
    fill_latency = 20;
    fill_gap_percent = 30;
    run_case("random_a");
    backpressure = 3;
    trace_throttle = 30;
    miss_ready_delay = 5;
    fill_latency = 2;
    fill_gap_percent = 0;
    run_case("random_b");
    backpressure = 0;
    trace_throttle = 0;
    fill_latency = 60;
    run_case("random_c");

    // record buffer full: the tracking stalls and drops nothing
    backpressure = 2;
    fill_latency = 4;
    stall_until = core_cycle + 6000;
    run_case("full_buffer");
    backpressure = 0;
  endtask

  task automatic test_loops();
    run_case("loops");
    run_case("far_after_repeat");
    run_case("long_nops");
    run_case("late_indirect");
    run_case("sync_at_one");
    run_case("top_of_memory");
    run_case("dense");
    run_case("turnover");
    run_case("loop_bodies");
    fill_latency = 0;
    run_case("random_c");
  endtask

  task automatic test_errors();
    run_case("e1_exception_alone");
    run_case("e2_bad_type");
    run_case("e3_sync_alone");
    run_case("errors_a");
    run_case("errors_b");
    run_case("error_in_repeat");
    run_case("error_recovery");
    run_case("small");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    ahb_read(REG_ID, value);
    check(value == BLOCK_ID, "registers.ID", $sformatf("reads %08x", value));
    ahb_read(REG_CTRL, value);
    check(value == 32'h1, "registers.CTRL_reset", $sformatf("reads %08x", value));
    ahb_read(12'h100, value);
    check(value == 32'h0, "registers.unmapped_read", $sformatf("reads %08x", value));
    ahb_write(12'h100, 32'hFFFF_FFFF);
    ahb_read(12'h100, value);
    check(value == 32'h0, "registers.unmapped_write", $sformatf("reads %08x", value));
    ahb_write(REG_CTRL, 32'h0, 3'd0);
    ahb_read(REG_CTRL, value, 3'd0);
    check(value == 32'h1, "registers.byte_write_ignored", $sformatf("reads %08x", value));
    ahb_write(REG_ID, 32'h0);
    ahb_read(REG_ID, value);
    check(value == BLOCK_ID, "registers.ID_read_only", $sformatf("reads %08x", value));
    ahb_write(REG_CTRL, 32'h0, 3'd1);
    ahb_read(REG_CTRL, value, 3'd1);
    check(value == 32'h1, "registers.halfword_write_ignored", $sformatf("reads %08x", value));
    ahb_write(REG_CTRL + 12'h2, 32'h0);
    ahb_read(REG_CTRL, value);
    check(value == 32'h1, "registers.unaligned_write_ignored", $sformatf("reads %08x", value));
    ahb_read(REG_ID + 12'h1, value, 3'd0);
    check(value == BLOCK_ID, "registers.byte_read", $sformatf("reads %08x", value));
    ahb_read(12'hFFC, value);
    check(value == 32'h0, "registers.unmapped_last", $sformatf("reads %08x", value));
    begin
      logic [31:0] second;
      ahb_read_burst(REG_ID, value, second);
      check(value == BLOCK_ID && second == 32'h1, "registers.read_burst", $sformatf("reads %08x, %08x", value, second));
    end

    // DECODE_EN cleared: no record until it is set again
    ahb_write(REG_CTRL, 32'h0);
    ahb_read(REG_CTRL, value);
    check(value == 32'h0, "registers.CTRL_write", $sformatf("reads %08x", value));
    start_case("small");
    core_cycles(600);
    check(rec_seen == 0, "registers.decode_disabled", $sformatf("%0d record words while DECODE_EN is 0", rec_seen));
    ahb_write(REG_CTRL, 32'h1);
    wait_records("registers.decode_enabled");
    check_counts("registers.decode_enabled");

    // COMMAND actions written one by one merge with each other, then a case at the same addresses;
    // the tracking still waits at the sync address, so its line may be asked for again at once
    load_case("small");
    forget_requests();
    miss_requests = 0;
    lines_requested.delete();
    ahb_write(REG_COMMAND, 32'h1);
    ahb_write(REG_COMMAND, 32'h2);
    ahb_write(REG_COMMAND, 32'h4);
    ahb_cycles(6);
    core_cycles(12);
    start_case("small", 1'b0);
    wait_records("registers.split_commands");
    check(miss_requests == executed_lines, "registers.split_commands.invalidated",
          $sformatf("%0d lines requested after the invalidate, %0d on the path", miss_requests, executed_lines));

    // the clear may land after the first request, so MISS_COUNT is not compared here
    check_counts("registers.split_commands", 1'b0);

    // invalidate during a fill: the fill completes and its line stays valid
    fill_latency = 120;
    start_case("random_a");
    wait (miss_valid && miss_ready);
    begin
      int line;
      // The responder sets fill_line at the same edge, so the line is read from the port
      // before it. After the edge the order of the two processes differs between simulators.
      line = int'(miss_line);
      @(posedge core_clk);
      ahb_write(REG_COMMAND, 32'h1);
      forget_requests(line);
    end
    wait_records("registers.invalidate_in_fill");
    check_counts("registers.invalidate_in_fill", 1'b0);

    // DECODE_EN cleared during a fill: the fill completes
    fill_latency = 60;
    start_case("random_b");
    wait (miss_valid && miss_ready);
    @(posedge core_clk);
    ahb_write(REG_CTRL, 32'h0);
    begin
      int start;
      start = core_cycle;
      while (fill_busy && core_cycle - start < 400) @(posedge core_clk);
      check(!fill_busy, "registers.fill_completes_with_decode_off");
    end
    ahb_write(REG_CTRL, 32'h1);
    wait_records("registers.decode_off_in_fill");
    check_counts("registers.decode_off_in_fill");
    fill_latency = 4;

    // status and counters of an idle block
    steady_reads("registers.steady_reads");

    // counter clear
    ahb_write(REG_COMMAND, 32'h4);
    read_register(REG_RECORD_COUNT, value);
    check(value == 0, "registers.clear_counts", $sformatf("RECORD_COUNT reads %0d", value));
    read_register(REG_LAT_MAX, value);
    check(value == 0, "registers.clear_lat_max", $sformatf("LAT_MAX reads %0d", value));

    // wait states of another slave on the bus
    ahb_waited(REG_CTRL, 1'b1, 3, value, 32'h0);
    ahb_read(REG_CTRL, value);
    check(value == 32'h0, "registers.waited_write", $sformatf("CTRL reads %08x", value));
    ahb_waited(REG_ID, 1'b0, 2, value);
    check(value == BLOCK_ID, "registers.waited_read_id", $sformatf("ID reads %08x", value));
    ahb_waited(REG_CTRL, 1'b1, 1, value, 32'h1);
    ahb_waited(REG_CTRL, 1'b0, 4, value);
    check(value == 32'h1, "registers.waited_read_ctrl", $sformatf("CTRL reads %08x", value));

    // hresetn: an AHB write and a read on the first HCLK edge after the release
    ahb_write(REG_CTRL, 32'h0);
    ahb_reset_then_write(REG_CTRL, 32'h0);
    ahb_read(REG_CTRL, value);
    check(value == 32'h0, "registers.R6_write_first_edge", $sformatf("CTRL reads %08x", value));
    ahb_reset_then_read(REG_CTRL, value);
    check(value == 32'h1, "registers.R6_read_first_edge", $sformatf("CTRL reads %08x", value));
    ahb_reset_then_read(REG_ID, value);
    check(value == BLOCK_ID, "registers.R6_read_id_first_edge", $sformatf("ID reads %08x", value));
  endtask

  // COMMAND[1] in traffic
  // The core may see the command up to 4 HCLK and 8 core cycles after the write, so the
  // restart may come at any sync packet that the core had not read by then. The latest is the
  // first one taken on the trace port after that time.
  int resync_packets = 0;
  int resync_words = 0;

  // The model's packet count less EP_COUNT, which leaves out the packets of dropped stretches.
  // It is known again after each held drop, where the count at the drop can be read.
  int resync_offset = 0;

  task automatic resync_write();
    logic [31:0] value;
    resync_words = rec_index;
    ahb_read(REG_EP_COUNT, value);
    resync_packets = int'(value);
    ahb_write(REG_COMMAND, 32'h2);
    hunt_allow_half = 1'b0;
    hunt_buffer_kept = 1'b1;
    hunt_dropped = 1'b1;
    hunt_target = restart_after(trace_pos);
    hunting = 1'b1;
    counts_exact = 1'b0;
    counts_since_reset = 1'b1;
    ahb_cycles(4);
    core_cycles(8);
    if (hunting)
      hunt_target = restart_after(trace_pos);
  endtask

  task automatic resync_restart(input string name, input int fewest, input int most);
    int start;
    start = core_cycle;
    while (hunting && core_cycle - start < 3000) @(posedge core_clk);
    check(!hunting, {name, ".restarted"}, $sformatf("no restart by trace word %0d", trace_pos));
    check(hunt_prefix_end >= fewest && hunt_prefix_end <= most, {name, ".records_kept"},
          $sformatf("%0d record words before the restart at word %0d, %0d to %0d expected", hunt_prefix_end,
                    hunt_restart, fewest, most));
  endtask

  // Running traffic: every range that ended within EP_COUNT read before the write must be
  // written, and later ones may be dropped.
  task automatic resync_live(input string name);
    resync_write();
    resync_restart(name, words_within(resync_packets + resync_offset), expect_count);
  endtask

  // The trace is held back at word `stop` until the tracking stands, so that the dropped
  // state can be read, and it then runs on to word `resume`. Every record has left by the
  // write, and no other may leave before the restart.
  task automatic resync_held(input string name, input int stop, input int resume);
    logic [31:0] value;
    int packets;
    int tries;
    check(trace_pos <= stop, {name, ".placed"}, $sformatf("trace at word %0d", trace_pos));
    trace_end = stop;
    while (trace_pos < stop) @(posedge core_clk);
    tries = 0;
    do begin
      read_register(REG_EP_COUNT, value);
      packets = int'(value);
      core_cycles(60);
      read_register(REG_EP_COUNT, value);
      tries++;
    end while ((int'(value) != packets || fill_busy || miss_valid) && tries < 20);
    read_register(REG_STATUS, value);
    check(value[1:0] == 2'b01, {name, ".STATUS_before"}, $sformatf("reads %0h", value));
    resync_write();
    resync_after_drop(name, 3'b000, resume);
  endtask

  // STATUS and EP_COUNT while dropped, with the trace still held, then the restart
  task automatic resync_after_drop(input string name, input logic [2:0] status, input int resume);
    logic [31:0] value;
    int packets;
    read_register(REG_STATUS, value);
    check(value[2:0] == status, {name, ".STATUS_dropped"}, $sformatf("reads %0h", value));
    read_register(REG_EP_COUNT, value);
    packets = int'(value);
    while (fill_busy) @(posedge core_clk);
    trace_end = resume;
    resync_restart(name, resync_words, resync_words);
    if (hunt_restart > 0)
      resync_offset = int'(annot_mem[3 * (hunt_restart - 1)]) - packets;
  endtask

  // Drops during a fill, with records leaving and waiting in the buffer, and with a branch in
  // flight. Each live drop follows a held one, which sets the packet offset.
  task automatic test_resync_in_traffic();
    string name;
    logic [31:0] value;
    name = "resync_command";

    // the first line's fill, with the second sync packet held back
    fill_latency = 120;
    start_case("resync");
    resync_offset = 0;
    trace_end = restart_mem[2];
    wait (miss_valid && miss_ready);
    @(posedge core_clk);
    fill_latency = 4;
    core_cycles(10);
    resync_write();
    resync_after_drop({name, "_in_fill"}, 3'b100, 246);

    // records leaving
    while (trace_pos < 80) @(posedge trc_clk);
    resync_live({name, "_live"});

    // held right behind an indirect target
    resync_held({name, "_indirect"}, 246, 346);

    // records held in the buffer by rec_ready
    backpressure = 2;
    stall_until = core_cycle + 150;
    core_cycles(100);
    resync_live({name, "_buffered"});
    backpressure = 0;

    // held right behind an atoms packet
    resync_held({name, "_atom"}, 346, trace_count);

    wait_records(name);
    check_counts(name, 1'b0);
    read_register(REG_ERROR_COUNT, value);
    check(value == 0, {name, ".ERROR_COUNT"}, $sformatf("reads %0d", value));
    read_register(REG_STATUS, value);
    check(value[3:0] == 4'b0001, {name, ".STATUS"}, $sformatf("reads %0h", value));
  endtask

  // Every read of an idle block returns the same value. Each register is read back to back for
  // 800 core cycles, so the HCLK drift moves the status handshake through all its phases.
  task automatic steady_reads(input string name);
    logic [11:0] addresses [6] = '{REG_STATUS, REG_EP_COUNT, REG_RECORD_COUNT, REG_MISS_COUNT, REG_ERROR_COUNT,
                                   REG_LAT_MAX};
    foreach (addresses[a]) begin
      logic [31:0] first;
      logic [31:0] value;
      int reads;
      int changed;
      int start;
      read_register(addresses[a], first);
      reads = 0;
      changed = 0;
      start = core_cycle;
      while (core_cycle - start < 800) begin
        ahb_read(addresses[a], value);
        reads++;
        if (value !== first) begin
          if (changed == 0)
            $display("STEADY 0x%03x read %0d gives %08x after %08x at %.1f ns", addresses[a], reads, value, first,
                     $realtime);
          changed++;
        end
      end
      check(changed == 0 && reads > 100, $sformatf("%s_%03x", name, addresses[a]),
            $sformatf("%0d of %0d reads differ from %08x", changed, reads, first));
    end
  endtask

  task automatic ahb_reset_then_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    core_cycles(4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_address(address, 1'b1);
    ahb_finish(unused, data);
  endtask

  task automatic ahb_reset_then_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    core_cycles(4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_address(address, 1'b0);
    ahb_finish(data, 32'h0);
  endtask

  // latest rise of trace_ready after a release
  // The read side opens at the third CORE_CLK edge after the release, and trace_ready must be
  // high at the fourth TRC_CLK edge after that one, or at the sixth after the release if that
  // comes later. An edge at the same instant as the release or as the opening edge does not
  // count. Both are decided by time, since two edges in one time step wake their waits in no
  // fixed order.
  task automatic check_ready_rise(input string which, input real release_time);
    real open_time;
    bit opened = 1'b0;
    int edges = 0;
    int edges_open = 0;
    fork
      begin
        int core_edges = 0;
        while (core_edges < 3) begin
          @(posedge core_clk);
          if ($realtime > release_time) core_edges++;
        end
        open_time = $realtime;
        opened = 1'b1;
      end
      begin
        while (edges < 6 || edges_open < 4) begin
          @(posedge trc_clk);
          if ($realtime > release_time) edges++;
          if (opened && $realtime > open_time) edges_open++;
        end
        #0.1;
        if (!trace_ready)
          fail($sformatf("trace_ready low at TRC_CLK edge %0d after the %s release, edge %0d after the read side opened",
                         edges, which, edges_open));
      end
    join
  endtask

  // a reset pulse now, with the next transfer on the first edge after it
  task automatic pulse_reset(input string which, input real length_ns);
    real release_time;
    if (which == "core" || which == "both") core_rst_n = 1'b0;
    if (which == "trace" || which == "both") trc_rst_n = 1'b0;
    if (which == "ahb") hresetn = 1'b0;
    #1;
    check(!trace_ready || which == "ahb", {case_name, ".", which, "_reset_trace_ready_low"});
    #(length_ns - 1.0);
    if (which == "ahb") begin
      @(posedge hclk);
      #1;
    end
    core_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    release_time = $realtime;
    if (which == "ahb") begin
      logic [31:0] value;
      hresetn = 1'b1;
      ahb_address(REG_ID, 1'b0);
      ahb_finish(value, 32'h0);
      check(value == BLOCK_ID, {case_name, ".ahb_reset_first_edge"}, $sformatf("ID reads %08x", value));
      return;
    end

    // the block restarts at the first sync packet sent after the release
    if (hunting && hunt_buffer_kept && which == "trace" && hunt_target < restart_after(trace_pos))
      hunt_earlier.push_back(hunt_target);
    else if (which != "trace")
      hunt_earlier.delete();
    hunting = 1'b1;
    hunt_allow_half = which != "trace";
    hunt_buffer_kept = which == "trace";
    hunt_dropped = 1'b0;
    hunt_target = restart_after(trace_pos);
    counts_exact = 1'b0;
    counts_since_reset = 1'b1;
    if (which != "trace") begin
      cache_reset();
      records_before_reset = rec_seen;
      misses_before_reset = miss_requests;
    end

    // The latest rise is checked alongside, so that the stimulus after the release keeps
    // its timing.
    fork
      check_ready_rise(which, release_time);
    join_none

    // ready and valid stay low for the first edges after the release. The release reaches
    // trace_ready through two synchronizers in turn, so it stays low for five TRC_CLK edges.
    fork
      begin
        repeat (5) begin
          @(posedge trc_clk);
          #0.1;
          if (trace_ready) fail("trace_ready high within 5 TRC_CLK cycles of the release");
        end
      end
      begin
        if (which != "trace")
          repeat (4) begin
            @(posedge core_clk);
            #0.1;
            if (rec_valid || miss_valid || fill_ready) fail("core port open within 4 CORE_CLK cycles of the release");
          end
      end
    join
  endtask

  task automatic reset_in_traffic(input string which, input int after_words, input real length_ns);
    while (trace_pos < after_words) @(posedge trc_clk);
    #2.2;
    pulse_reset(which, length_ns);
  endtask

  task automatic test_reset(input string which);
    int position;
    fill_latency = 8;
    start_case("resync");
    reset_in_traffic(which, 40, 300.0);
    reset_in_traffic(which, 150, 200.0);
    reset_in_traffic(which, 260, 100.0);

    // then at random points, phases and lengths
    position = trace_pos;
    repeat (3) begin
      position += $urandom_range(15, 30);
      while (trace_pos < position) @(posedge trc_clk);
      #(real'($urandom_range(15000)) / 1000.0);
      pulse_reset(which, 60.0 + real'($urandom_range(240)));
    end
    wait_records({"reset_", which});
    check(!hunting, {"reset_", which, ".restarted"});
    check_counts({"reset_", which}, 1'b0);
  endtask

  // Phases of trc_rst_n in reset_min_trace_phases, in CORE_CLK periods after a rise
  real trace_phases [4] = '{0.125, 0.375, 0.625, 0.875};

  // A COMMAND write, then hresetn in the middle of the CORE_CLK cycle after the `rises`-th
  // rise since the write's data phase ended. The command's pulse reaches the core at the
  // third rise if the handshake is idle at the write, and up to about five rises later if a
  // snapshot of CTRL is still on its way, which the testbench cannot see. So each count of
  // 3 to 8 is tried twice.
  task automatic command_then_ahb_reset(input logic [31:0] command, input int rises);
    real data_phase_end;
    int seen;
    ahb_write(REG_COMMAND, command);
    data_phase_end = $realtime - 1.0;
    seen = last_core_rise > data_phase_end ? 1 : 0;
    while (seen < rises) begin
      @(posedge core_clk);
      seen++;
    end
    #(core_period * 0.5);
    pulse_reset("ahb", 80.0);
  endtask

  // minimum-length resets at each cycle of a word's crossing into CORE_CLK
  task automatic test_reset_min();
    string kinds [3] = '{"core", "trace", "both"};
    foreach (kinds[k])
      for (int offset = 0; offset < 6; offset++) begin
        string name;
        name = $sformatf("reset_min_%s_%0d", kinds[k], offset);
        start_case("resync");
        while (trace_pos < 40 + 7 * offset) @(posedge trc_clk);
        repeat (offset) @(posedge core_clk);
        #0.7;
        pulse_reset(kinds[k], 60.0);

        // the rest of the trace runs to its end, so no unread packet is left in the FIFO
        wait_records(name);
        check(!hunting, {name, ".restarted"});
        check_counts(name, 1'b0);
      end

    // core_rst_n, alone and with trc_rst_n, at each of six core cycles after a record word
    // leaves, while the next words are still in the record buffer and its read stage
    foreach (kinds[k])
      for (int offset = 0; offset < 6 && kinds[k] != "trace"; offset++) begin
        string name;
        name = $sformatf("reset_min_%s_record_%0d", kinds[k], offset);
        start_case("resync");
        while (rec_seen < 30 + 9 * offset) @(posedge core_clk);
        repeat (offset) @(posedge core_clk);
        #0.7;
        pulse_reset(kinds[k], 60.0);
        wait_records(name);
        check(!hunting, {name, ".restarted"});
        check_counts(name, 1'b0);
      end

    // A release just after a TRC_CLK edge and shortly before a CORE_CLK edge lets the read
    // side open first, so trace_ready then waits on the write side's synchronizer alone.
    begin
      real release_time;
      real since_core;
      real to_core;
      start_case("resync");
      while (trace_pos < 40) @(posedge trc_clk);
      do begin
        @(posedge trc_clk);
        release_time = $realtime + 0.5 + 60.0;
        since_core = release_time - last_core_rise;
        to_core = core_period - (since_core - core_period * $floor(since_core / core_period));
      end while (to_core < 0.3 || to_core > 2.5);
      #0.5;
      pulse_reset("trace", 60.0);
      wait_records("reset_min_trace_phase");
      check(!hunting, "reset_min_trace_phase.restarted");
      check_counts("reset_min_trace_phase", 1'b0);
    end

    // hresetn alone at its minimum in mid-traffic; the tracking goes on
    start_case("random_c");
    reset_in_traffic("ahb", 20, 80.0);
    wait_records("reset_min_ahb");
    check_counts("reset_min_ahb");

    // the resync command, which drops the tracking as trc_rst_n does but keeps the FIFO
    test_resync_in_traffic();

    // trc_rst_n at four phases of the CORE_CLK cycle in one case, while the trace runs ahead
    start_case("resync");
    foreach (trace_phases[p]) begin
      while (trace_pos < 40 + 80 * p) @(posedge trc_clk);
      @(posedge core_clk);
      #(core_period * trace_phases[p]);
      pulse_reset("trace", 60.0);
    end
    wait_records("reset_min_trace_phases");
    check(!hunting, "reset_min_trace_phases.restarted");
    check_counts("reset_min_trace_phases", 1'b0);

    // hresetn in mid-cycle while DECODE_EN is 0, whose reset value lets the tracking go on
    start_case("random_c");
    while (trace_pos < 20) @(posedge trc_clk);
    ahb_write(REG_CTRL, 32'h0);
    core_cycles(20);
    @(posedge core_clk);
    #(core_period * 0.3);
    pulse_reset("ahb", 80.0);
    wait_records("reset_min_ahb_decode_off");
    check_counts("reset_min_ahb_decode_off");
    begin
      logic [31:0] value;
      ahb_read(REG_CTRL, value);
      check(value == 32'h1, "reset_min_ahb_decode_off.CTRL", $sformatf("reads %08x", value));
    end

    // hresetn while a resync is on its way to the core and the tracking waits at the end of
    // the case. The next case drops the tracking whether the resync is done or lost.
    for (int attempt = 0; attempt < 12; attempt++)
      command_then_ahb_reset(32'h2, 3 + attempt % 6);

    // hresetn while an invalidate and a clear are on their way to the core, in traffic. Either
    // may be done or lost, so the counters are not compared. The lines are forgotten before
    // the write as well as after it, since a line can be asked for again before hresetn ends.
    start_case("resync");
    for (int attempt = 0; attempt < 12; attempt++) begin
      while (trace_pos < 40 + 20 * attempt) @(posedge trc_clk);
      forget_requests();
      command_then_ahb_reset(32'h5, 3 + attempt % 6);
      forget_requests();
    end
    counts_exact = 1'b0;
    wait_records("reset_min_ahb_command");
    check_counts("reset_min_ahb_command");
  endtask

  // random choice of cases and port timing
  task automatic test_rate_cases();
    run_case("rate_h_delay_branches");
    run_case("rate_i_target_chain");
    run_case("rate_j_location_4");
    run_case("rate_j_location_6");
    run_case("rate_j_location_7");
    run_case("rate_ring_a");
    run_case("rate_ring_b");
    run_case("rate_ring_c");
  endtask

  task automatic test_random(input int seed);
    string names [8] = '{"random_a", "random_b", "random_c", "loops", "errors_a", "r3_lookahead", "s4_self_loop",
                         "resync"};
    void'($urandom(seed));
    repeat (4) begin
      backpressure = int'($urandom_range(3));
      if (backpressure == 2)
        backpressure = 0;
      trace_throttle = $urandom_range(40);
      fill_latency = $urandom_range(40);
      fill_gap_percent = $urandom_range(40);
      miss_ready_delay = $urandom_range(6);
      $display("RANDOM backpressure %0d throttle %0d fill %0d gaps %0d miss_ready %0d", backpressure, trace_throttle,
               fill_latency, fill_gap_percent, miss_ready_delay);
      run_case(names[$urandom_range(7)], 1'b0);
    end
    backpressure = 0;
  endtask

  // one case by name, with the default port timing
  task automatic test_case();
    string name;
    if ($value$plusargs("case=%s", name))
      run_case(name);
    else
      fail("+test=case needs +case=NAME");
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("FAIL watchdog: the run did not finish in %0d us", limit_us);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // main
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    show_records = $test$plusargs("show_records");
    void'($urandom(seed));
    $display("TEST %s seed %0d, CORE_CLK %.3f ns", test_name, seed, core_period);
    release_all(test_name == "reset_min");
    case (test_name)
      "workload": test_workload();
      "review_a": test_review_a();
      "review_b": test_review_b();
      "protocol": test_protocol();
      "rate_rows": test_rate_rows();
      "tracking": test_tracking();
      "stress": test_stress();
      "loops": test_loops();
      "errors": test_errors();
      "registers": test_registers();
      "reset_core": test_reset("core");
      "reset_trace": test_reset("trace");
      "reset_min": test_reset_min();
      "rate_cases": test_rate_cases();
      "random": test_random(seed);
      "case": test_case();
      default: fail({"unknown test ", test_name});
    endcase
    if (checks == 0)
      fail("no check ran");
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
