// ---------------------------------------------------------------------------
// brx_clock_mux.sv : clock root selector from the kit
// ---------------------------------------------------------------------------
module brx_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // One kit cell, so the tree builder sees a single root
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
