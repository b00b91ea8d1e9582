// Image bank: one 512x32 SRAM, port 0 only
module image_bank (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // Port 1 is unused and tied off, so that every live pin faces the spine.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
