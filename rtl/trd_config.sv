// Configuration and status. The AHB-Lite slave runs in HCLK with no wait state.
// CTRL and COMMAND reach the core through a held register and a toggle request
// and acknowledge, and the counters and status, kept in ungated CORE_CLK, come
// back the same way, one snapshot after another.
module trd_config
  import trd_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cfg_decode_enable,
  output logic        cmd_invalidate,
  output logic        cmd_resync,
  output logic        cmd_clear,
  output logic [7:0]  cycle_count,

  input  logic        count_ep,
  input  logic        count_miss,
  input  logic        count_error,
  input  logic        count_record,
  input  logic        latency_valid,
  input  logic [7:0]  latency,
  input  logic        status_tracking,
  input  logic        status_fill_busy,
  input  logic        status_records
);

  localparam logic [9:0] INDEX_ID           = 10'h000;
  localparam logic [9:0] INDEX_CTRL         = 10'h001;
  localparam logic [9:0] INDEX_COMMAND      = 10'h002;
  localparam logic [9:0] INDEX_STATUS       = 10'h003;
  localparam logic [9:0] INDEX_EP_COUNT     = 10'h004;
  localparam logic [9:0] INDEX_RECORD_COUNT = 10'h005;
  localparam logic [9:0] INDEX_MISS_COUNT   = 10'h006;
  localparam logic [9:0] INDEX_ERROR_COUNT  = 10'h007;
  localparam logic [9:0] INDEX_LAT_MAX      = 10'h008;

  typedef struct packed {
    logic [31:0] ep_count;
    logic [31:0] record_count;
    logic [31:0] miss_count;
    logic [31:0] error_count;
    logic [7:0]  lat_max;
    logic [3:0]  status;
  } status_t;

  // Resets
  // The slave takes hresetn directly, since the fabric releases it on an HCLK
  // edge. The core side of the handshakes takes a copy that passes a two-flop
  // synchronizer and clears it on CORE_CLK edges, in assertion as well as release,
  // because the core goes on tracking with cfg_decode_enable and the command pulses.
  logic ahb_rst_n;
  logic hreset_sync;
  logic hreset_core_n;

  assign ahb_rst_n = hresetn | test_mode;

  sync_2ff u_hreset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (hreset_sync)
  );

  assign hreset_core_n = hreset_sync | test_mode;

  // AHB address phase
  logic       select;
  logic       write_phase_q;
  logic       word_q;
  logic [9:0] index_q;
  logic       write_ctrl;
  logic       write_command;

  assign select = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      write_phase_q <= 1'b0;
      word_q <= 1'b0;
      index_q <= '0;
    end else if (ahb_hready) begin
      write_phase_q <= select & ahb_hwrite;
      word_q <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
      index_q <= ahb_haddr[11:2];
    end
  end

  assign write_ctrl = write_phase_q && word_q && index_q == INDEX_CTRL;
  assign write_command = write_phase_q && word_q && index_q == INDEX_COMMAND;

  // Registers in HCLK
  logic       ctrl_q;
  logic       ctrl_next;
  logic [2:0] command_pending_q;
  logic [2:0] command_all;
  status_t    status_copy_q;

  assign ctrl_next = write_ctrl ? ahb_hwdata[0] : ctrl_q;

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ctrl_q <= 1'b1;
    end else begin
      ctrl_q <= ctrl_next;
    end
  end

  // Read data, registered in the address phase
  // A read right behind a write to CTRL takes the new value from hwdata.
  logic [31:0] read_value;

  always_comb begin
    unique case (ahb_haddr[11:2])
      INDEX_ID:           read_value = BLOCK_ID;
      INDEX_CTRL:         read_value = {31'd0, ctrl_next};
      INDEX_STATUS:       read_value = {28'd0, status_copy_q.status};
      INDEX_EP_COUNT:     read_value = status_copy_q.ep_count;
      INDEX_RECORD_COUNT: read_value = status_copy_q.record_count;
      INDEX_MISS_COUNT:   read_value = status_copy_q.miss_count;
      INDEX_ERROR_COUNT:  read_value = status_copy_q.error_count;
      INDEX_LAT_MAX:      read_value = {24'd0, status_copy_q.lat_max};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= '0;
    end else if (select && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Configuration to CORE_CLK
  // A new snapshot of CTRL goes out whenever the last one is acknowledged, so the
  // core gets CTRL again after its own reset. Command bits go once. A bit written
  // while the same bit is still on its way is merged with it.
  logic       config_request_q;
  logic       config_ack_sync;
  logic       config_idle;
  logic       held_ctrl_q;
  logic [2:0] held_command_q;
  logic       config_ack_q;

  assign config_idle = config_ack_sync == config_request_q;
  assign command_all = command_pending_q | ((write_command ? ahb_hwdata[2:0] : 3'd0) & (config_idle ? 3'b111 : ~held_command_q));

  sync_2ff u_config_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (config_ack_q),
    .q     (config_ack_sync)
  );

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      config_request_q <= 1'b0;
      held_ctrl_q <= 1'b1;
      held_command_q <= '0;
      command_pending_q <= '0;
    end else if (config_idle) begin
      config_request_q <= ~config_request_q;
      held_ctrl_q <= ctrl_next;
      held_command_q <= command_all;
      command_pending_q <= '0;
    end else begin
      command_pending_q <= command_all;
    end
  end

  logic config_request_sync;

  sync_2ff u_config_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (config_request_q),
    .q     (config_request_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack_q <= 1'b0;
      cfg_decode_enable <= 1'b1;
      cmd_invalidate <= 1'b0;
      cmd_resync <= 1'b0;
      cmd_clear <= 1'b0;
    end else if (!hreset_core_n) begin
      config_ack_q <= 1'b0;
      cfg_decode_enable <= 1'b1;
      cmd_invalidate <= 1'b0;
      cmd_resync <= 1'b0;
      cmd_clear <= 1'b0;
    end else if (config_request_sync != config_ack_q) begin
      config_ack_q <= config_request_sync;
      cfg_decode_enable <= held_ctrl_q;
      cmd_invalidate <= held_command_q[0];
      cmd_resync <= held_command_q[1];
      cmd_clear <= held_command_q[2];
    end else begin
      cmd_invalidate <= 1'b0;
      cmd_resync <= 1'b0;
      cmd_clear <= 1'b0;
    end
  end

  // Counters in ungated CORE_CLK
  // A clear wins over a count in the same cycle.
  status_t counters;
  logic    error_seen_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters.ep_count <= '0;
      counters.record_count <= '0;
      counters.miss_count <= '0;
      counters.error_count <= '0;
      counters.lat_max <= '0;
      error_seen_q <= 1'b0;
    end else if (cmd_clear) begin
      counters.ep_count <= '0;
      counters.record_count <= '0;
      counters.miss_count <= '0;
      counters.error_count <= '0;
      counters.lat_max <= '0;
      error_seen_q <= 1'b0;
    end else begin
      if (count_ep) begin
        counters.ep_count <= counters.ep_count + 1'b1;
      end
      if (count_record) begin
        counters.record_count <= counters.record_count + 1'b1;
      end
      if (count_miss) begin
        counters.miss_count <= counters.miss_count + 1'b1;
      end
      if (count_error) begin
        counters.error_count <= counters.error_count + 1'b1;
        error_seen_q <= 1'b1;
      end
      if (latency_valid && latency > counters.lat_max) begin
        counters.lat_max <= latency;
      end
    end
  end

  assign counters.status = {status_records, status_fill_busy, error_seen_q, status_tracking};

  // Status to HCLK
  status_t status_held_q;
  logic    status_request_q;
  logic    status_ack_sync;
  logic    status_ack_q;
  logic    status_request_sync;

  sync_2ff u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request_q <= 1'b0;
    end else if (!hreset_core_n) begin
      status_request_q <= 1'b0;
    end else if (status_ack_sync == status_request_q) begin
      status_request_q <= ~status_request_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_ack_sync == status_request_q) begin
      status_held_q <= counters;
    end
  end

  sync_2ff u_status_request_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (status_request_q),
    .q     (status_request_sync)
  );

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      status_ack_q <= 1'b0;
      status_copy_q <= '0;
    end else if (status_request_sync != status_ack_q) begin
      status_ack_q <= status_request_sync;
      status_copy_q <= status_held_q;
    end
  end

endmodule
