// ==============================================================
// gate_cell_model.v  latch clock gate cell for the proofs
// ==============================================================

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
