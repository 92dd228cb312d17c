// ---------------------------------------------------------------------------
// brx_ring_sram.sv : 512x48 channel ring on the 512x64 macro
// ---------------------------------------------------------------------------
module brx_ring_sram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [47:0] din,
  input  logic [47:0] bm,
  output logic [47:0] dout
);

  // Upper 16 bits are masked on every write and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       ({16'h0000, din}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16'h0000, bm}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  assign dout = macro_dout[47:0];

endmodule
