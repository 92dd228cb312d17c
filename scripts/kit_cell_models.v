// ---------------------------------------------------------------------------
// kit_cell_models.v : simulation models of the kit cells used in RTL
// ---------------------------------------------------------------------------
// The kit's own models take their inputs through specify-block delayed nets,
// which are left undriven in a simulator that skips timing checks.

// ===========================================================================
// Scan clock gate
// ===========================================================================
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // Transparent while the clock is low
  always @(*)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

// ===========================================================================
// Clock multiplexer
// ===========================================================================
module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input  A0;
  input  A1;
  input  S;

  assign X = S ? A1 : A0;
endmodule
