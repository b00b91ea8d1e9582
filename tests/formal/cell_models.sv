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
