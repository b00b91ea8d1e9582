// Gray pointer properties: one-bit steps and an orbit of exactly 2 x DEPTH codes
module gray_pointer_check #(
  parameter int DEPTH = 32
) (
  input logic clk,
  input logic advance
);

  localparam int WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int STEPS = 2 * DEPTH;

  logic                     rst_n;
  logic                     lap;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [WIDTH-1:0]         code;

  gray_pointer #(.DEPTH(DEPTH)) u_pointer (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (advance),
    .lap     (lap),
    .address (address),
    .code    (code)
  );

  // reset in the first cycle only
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = started;

  // one-bit step
  logic             advanced_q;
  logic [WIDTH-1:0] code_q;
  logic [WIDTH-1:0] change;

  always_ff @(posedge clk) begin
    advanced_q <= advance;
    code_q <= code;
  end

  assign change = code ^ code_q;

  always_ff @(posedge clk) begin
    if (started && rst_n && $past(rst_n)) begin
      if (advanced_q) begin
        assert (change != '0 && (change & (change - 1'b1)) == '0);
      end else begin
        assert (change == '0);
      end
    end
  end

  // Two steps i < j of the first lap, chosen freely, never share a code, and the
  // code after 2 x DEPTH steps is the start code again.
  (* anyconst *) logic [WIDTH:0] first_step;
  (* anyconst *) logic [WIDTH:0] second_step;
  logic [WIDTH:0]   steps_done;
  logic [WIDTH-1:0] start_code;
  logic [WIDTH-1:0] first_code;

  always_comb begin
    assume (first_step < second_step);
    assume (second_step < (WIDTH + 1)'(STEPS));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_done <= '0;
    end else if (advance && steps_done <= (WIDTH + 1)'(STEPS)) begin
      steps_done <= steps_done + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && steps_done == '0) begin
      start_code <= code;
    end
    if (rst_n && steps_done == first_step) begin
      first_code <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n && $past(rst_n)) begin
      if (steps_done == second_step) begin
        assert (code != first_code);
      end
      if (steps_done == (WIDTH + 1)'(STEPS)) begin
        assert (code == start_code);
      end
    end
  end

endmodule
