// Value of the previous solver step, for checks on clock edges in multiclock proofs
module step_delay (
  input      [63:0] d,
  output reg [63:0] q
);
  always @($global_clock) q <= d;
endmodule
