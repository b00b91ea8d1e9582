// FIFO pointer counting through the 2 x DEPTH Gray codes centred in the next power of two
module gray_pointer #(
  parameter int DEPTH = 32,
  localparam int WIDTH = $clog2(2 * DEPTH),
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  output logic                     lap,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [WIDTH-1:0]         code
);

  // Codes OFFSET to OFFSET + 2 x DEPTH - 1 are mirror images about the middle of
  // the code space, so the first and the last differ only in the top bit.
  localparam int OFFSET = (1 << (WIDTH - 1)) - DEPTH;
  localparam logic [WIDTH-1:0] START_CODE = WIDTH'(OFFSET ^ (OFFSET >> 1));

  logic                     lap_next;
  logic [ADDRESS_WIDTH-1:0] address_next;
  logic [WIDTH-1:0]         value_next;

  always_comb begin
    lap_next = lap;
    address_next = address;
    if (advance) begin
      if (address == ADDRESS_WIDTH'(DEPTH - 1)) begin
        address_next = '0;
        lap_next = ~lap;
      end else begin
        address_next = address + 1'b1;
      end
    end
  end

  assign value_next = (lap_next ? WIDTH'(DEPTH) : '0) + WIDTH'(address_next) + WIDTH'(OFFSET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap <= 1'b0;
      address <= '0;
      code <= START_CODE;
    end else begin
      lap <= lap_next;
      address <= address_next;
      code <= value_next ^ (value_next >> 1);
    end
  end

endmodule
