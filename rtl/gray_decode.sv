// Gray pointer code back to lap and address
module gray_decode #(
  parameter int DEPTH = 32,
  localparam int WIDTH = $clog2(2 * DEPTH),
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic [WIDTH-1:0]         code,
  output logic                     lap,
  output logic [ADDRESS_WIDTH-1:0] address
);

  localparam int OFFSET = (1 << (WIDTH - 1)) - DEPTH;

  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] position;

  always_comb begin
    value[WIDTH-1] = code[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
  end

  assign position = value - WIDTH'(OFFSET);
  assign lap = position >= WIDTH'(DEPTH);
  assign address = ADDRESS_WIDTH'(lap ? position - WIDTH'(DEPTH) : position);

endmodule
