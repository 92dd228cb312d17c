// ---------------------------------------------------------------------------
// brx_ring.sv : channel ring port with write-first arbitration
// ---------------------------------------------------------------------------
module brx_ring
  import brx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sample write
  input  logic                   wr_en,
  input  logic [9:0]             wr_addr,
  input  logic [23:0]            wr_data,

  // Correlator read
  input  logic                   ra_req,
  input  logic [RING_ADDR_W-1:0] ra_addr,
  output logic                   ra_gnt,
  output logic                   ra_valid,
  output logic [47:0]            ra_data,

  // Demodulator read
  input  logic                   rb_req,
  input  logic [RING_ADDR_W-1:0] rb_addr,
  output logic                   rb_gnt,
  output logic                   rb_valid,
  output logic [47:0]            rb_data
);

  // -------------------------------------------------------------------------
  // Arbitration
  // -------------------------------------------------------------------------
  // Requesters drive req and addr from their own registers, so the macro
  // samples registered values at the edge that ends the grant cycle.
  logic running;

  assign ra_gnt = running & ra_req & ~wr_en;
  assign rb_gnt = running & rb_req & ~wr_en & ~ra_req;

  // -------------------------------------------------------------------------
  // Macro
  // -------------------------------------------------------------------------
  logic                   macro_men;
  logic                   macro_ren;
  logic [RING_ADDR_W-1:0] macro_addr;
  logic [47:0]            macro_bm;
  logic [47:0]            macro_dout;

  assign macro_ren  = ra_gnt | rb_gnt;
  assign macro_men  = wr_en | macro_ren;
  assign macro_addr = wr_en  ? wr_addr[9:1] :
                      ra_gnt ? ra_addr      :
                               rb_addr;
  assign macro_bm   = wr_addr[0] ? {24'hFFFFFF, 24'h000000} : {24'h000000, 24'hFFFFFF};

  brx_ring_sram u_sram (
    .clk  (clk),
    .men  (macro_men),
    .wen  (wr_en),
    .ren  (macro_ren),
    .addr (macro_addr),
    .din  ({wr_data, wr_data}),
    .bm   (macro_bm),
    .dout (macro_dout)
  );

  // -------------------------------------------------------------------------
  // Read data capture
  // -------------------------------------------------------------------------
  // The macro's 6.7 ns access leaves no room for a load mux, so this register
  // loads through a clock gate. The macro output changes only after a read,
  // and the gate opens in the cycle after each read and after reset, which
  // keeps the word the same as if it were taken on every cycle.
  logic        read_a;
  logic        read_b;
  logic        read_done;
  logic        read_clk;
  logic [47:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      read_a   <= 1'b0;
      read_b   <= 1'b0;
      ra_valid <= 1'b0;
      rb_valid <= 1'b0;
    end else begin
      running  <= 1'b1;
      read_a   <= ra_gnt;
      read_b   <= rb_gnt;
      ra_valid <= read_a;
      rb_valid <= read_b;
    end
  end

  assign read_done = read_a | read_b | ~running;

  brx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= macro_dout;
    end
  end

  assign ra_data = read_word;
  assign rb_data = read_word;

endmodule
