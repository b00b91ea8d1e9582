// Plain binary-reflected Gray count of 0 to 2 x DEPTH - 1, kept as a failing input
// for the pointer proof: at a depth of 48 the wrap from 95 to 0 changes three bits.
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

  assign value_next = (lap_next ? WIDTH'(DEPTH) : '0) + WIDTH'(address_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap <= 1'b0;
      address <= '0;
      code <= '0;
    end else begin
      lap <= lap_next;
      address <= address_next;
      code <= value_next ^ (value_next >> 1);
    end
  end

endmodule
