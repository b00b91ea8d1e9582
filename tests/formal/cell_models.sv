// Proof models of the kit cells and the SRAM macro that the RTL instantiates

module sky130_fd_sc_hd__mux2_4 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

// Latch open while CLK is low, as in the integrated clock gate
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;
endmodule

// The SRAM is cut out. Its read data is free here, and each miter makes the two copies
// read the same data and checks that they drive the same pins.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  (* anyseq *) logic [31:0] port0_data;
  (* anyseq *) logic [31:0] port1_data;

  assign dout0 = port0_data;
  assign dout1 = port1_data;
endmodule
