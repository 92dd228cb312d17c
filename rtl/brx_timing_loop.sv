// ---------------------------------------------------------------------------
// brx_timing_loop.sv : early and late power sums, strobe step
// ---------------------------------------------------------------------------
module brx_timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CORDIC results
  input  logic        cor_valid,
  input  logic [1:0]  cor_kind,
  input  logic [4:0]  cor_flags,
  input  logic [11:0] cor_mag,

  // Step for the strobe: 01 later, 11 earlier, 00 none
  output logic        step_valid,
  output logic [1:0]  step_dir
);

  // -------------------------------------------------------------------------
  // Operation kinds and flags
  // -------------------------------------------------------------------------
  localparam logic [1:0] KIND_EARLY = 2'd1;
  localparam logic [1:0] KIND_LATE  = 2'd2;

  localparam int FLAG_START  = 1;
  localparam int FLAG_REPORT = 3;

  // -------------------------------------------------------------------------
  // Integrate and dump over 8 symbols
  // -------------------------------------------------------------------------
  logic [14:0] early_sum;
  logic [14:0] late_sum;
  logic        compare_go;
  logic        early_valid;
  logic        late_valid;
  logic        early_clk;
  logic        late_clk;

  assign early_valid = cor_valid && cor_kind == KIND_EARLY;
  assign late_valid  = cor_valid && cor_kind == KIND_LATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_go <= 1'b0;
    end else begin
      compare_go <= late_valid && cor_flags[FLAG_REPORT];
    end
  end

  brx_clock_gate u_early_gate (
    .clk     (clk),
    .enable  (early_valid),
    .scan_en (scan_en),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sum <= '0;
    end else begin
      early_sum <= (cor_flags[FLAG_START] ? 15'd0 : early_sum) + {3'b000, cor_mag};
    end
  end

  brx_clock_gate u_late_gate (
    .clk     (clk),
    .enable  (late_valid),
    .scan_en (scan_en),
    .gclk    (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum <= '0;
    end else begin
      late_sum <= (cor_flags[FLAG_START] ? 15'd0 : late_sum) + {3'b000, cor_mag};
    end
  end

  // -------------------------------------------------------------------------
  // Step decision
  // -------------------------------------------------------------------------
  // One side must exceed the other by more than an eighth of it.
  logic [15:0] early_bound;
  logic [15:0] late_bound;
  logic        decide_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_bound <= '0;
      late_bound  <= '0;
      decide_go   <= 1'b0;
    end else begin
      decide_go   <= compare_go;
      early_bound <= {1'b0, early_sum} + {4'b0000, early_sum[14:3]};
      late_bound  <= {1'b0, late_sum} + {4'b0000, late_sum[14:3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_dir   <= 2'b00;
    end else begin
      step_valid <= decide_go;
      if ({1'b0, late_sum} > early_bound) begin
        step_dir <= 2'b01;
      end else if ({1'b0, early_sum} > late_bound) begin
        step_dir <= 2'b11;
      end else begin
        step_dir <= 2'b00;
      end
    end
  end

endmodule
