// ---------------------------------------------------------------------------
// brx_interp.sv : strobe interpolator feeding the CORDIC
// ---------------------------------------------------------------------------
module brx_interp (
  input  logic        clk,
  input  logic        rst_n,

  // Three consecutive samples of one symbol, I in [11:0], Q in [23:12]
  input  logic        smp_load,
  input  logic [23:0] smp_x0,
  input  logic [23:0] smp_x1,
  input  logic [23:0] smp_x2,
  input  logic [1:0]  smp_u,
  input  logic [4:0]  smp_flags,

  // Correlation value of the current burst
  input  logic [13:0] corr_i,
  input  logic [13:0] corr_q,

  // Operation to the CORDIC
  output logic        op_valid,
  output logic [13:0] op_x,
  output logic [13:0] op_y,
  output logic [1:0]  op_kind,
  output logic [4:0]  op_flags
);

  // -------------------------------------------------------------------------
  // Operation kinds and flags
  // -------------------------------------------------------------------------
  localparam logic [1:0] KIND_ON    = 2'd0;
  localparam logic [1:0] KIND_EARLY = 2'd1;
  localparam logic [1:0] KIND_LATE  = 2'd2;
  localparam logic [1:0] KIND_CORR  = 2'd3;

  localparam int FLAG_HEADER = 0;

  // -------------------------------------------------------------------------
  // Operation sequence
  // -------------------------------------------------------------------------
  // A symbol gives on-time, early and late operations on three cycles. The
  // header gives the reference sample and then the correlation value. The
  // sample registers hold for four cycles after a load.
  logic [1:0] sequence_step;
  logic       issue;
  logic [1:0] issue_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= 2'd0;
    end else if (smp_load) begin
      sequence_step <= 2'd1;
    end else if (sequence_step == 2'd1 && !smp_flags[FLAG_HEADER]) begin
      sequence_step <= 2'd2;
    end else begin
      sequence_step <= 2'd0;
    end
  end

  always_comb begin
    issue      = smp_load || sequence_step != 2'd0;
    issue_kind = KIND_ON;
    if (!smp_load && sequence_step == 2'd1) begin
      issue_kind = smp_flags[FLAG_HEADER] ? KIND_CORR : KIND_EARLY;
    end else if (!smp_load && sequence_step == 2'd2) begin
      issue_kind = KIND_LATE;
    end
  end

  // -------------------------------------------------------------------------
  // Sample pair and weight
  // -------------------------------------------------------------------------
  // y(tau) = x(i) + u (x(i+1) - x(i)) / 4 is formed as 4 y to stay exact.
  logic [23:0] first_sample;
  logic [23:0] second_sample;
  logic [1:0]  weight;

  always_comb begin
    first_sample  = smp_x0;
    second_sample = smp_x1;
    weight        = smp_u;
    if (issue_kind == KIND_LATE) begin
      first_sample  = smp_x1;
      second_sample = smp_x2;
    end else if (issue_kind == KIND_ON) begin
      weight = smp_u ^ 2'b10;
      if (smp_u[1]) begin
        first_sample  = smp_x1;
        second_sample = smp_x2;
      end
    end
  end

  // Weight 3 is taken from the far sample as 4 x(i+1) - (x(i+1) - x(i)).
  logic        far_base;
  logic [11:0] base_i;
  logic [11:0] base_q;
  logic [11:0] other_i;
  logic [11:0] other_q;

  assign far_base = weight == 2'd3;
  assign base_i   = far_base ? second_sample[11:0]  : first_sample[11:0];
  assign base_q   = far_base ? second_sample[23:12] : first_sample[23:12];
  assign other_i  = far_base ? first_sample[11:0]   : second_sample[11:0];
  assign other_q  = far_base ? first_sample[23:12]  : second_sample[23:12];

  logic        pair_valid;
  logic [1:0]  pair_kind;
  logic [4:0]  pair_flags;
  logic [1:0]  pair_weight;
  logic [11:0] pair_base_i;
  logic [11:0] pair_base_q;
  logic [12:0] pair_diff_i;
  logic [12:0] pair_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_kind   <= KIND_ON;
      pair_flags  <= '0;
      pair_weight <= 2'd0;
      pair_base_i <= '0;
      pair_base_q <= '0;
      pair_diff_i <= '0;
      pair_diff_q <= '0;
    end else begin
      pair_valid  <= issue;
      pair_kind   <= issue_kind;
      pair_flags  <= smp_flags;
      pair_weight <= weight;
      pair_base_i <= base_i;
      pair_base_q <= base_q;
      pair_diff_i <= {other_i[11], other_i} - {base_i[11], base_i};
      pair_diff_q <= {other_q[11], other_q} - {base_q[11], base_q};
    end
  end

  // -------------------------------------------------------------------------
  // Weighted sum
  // -------------------------------------------------------------------------
  // The sum always fits 14 bits, so it is formed modulo 2^14.
  logic [13:0] scaled_i;
  logic [13:0] scaled_q;
  logic [13:0] step_i;
  logic [13:0] step_q;

  always_comb begin
    scaled_i = {pair_base_i, 2'b00};
    scaled_q = {pair_base_q, 2'b00};
    case (pair_weight)
      2'd0:    step_i = 14'd0;
      2'd2:    step_i = {pair_diff_i, 1'b0};
      default: step_i = {pair_diff_i[12], pair_diff_i};
    endcase
    case (pair_weight)
      2'd0:    step_q = 14'd0;
      2'd2:    step_q = {pair_diff_q, 1'b0};
      default: step_q = {pair_diff_q[12], pair_diff_q};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind  <= KIND_ON;
      op_flags <= '0;
      op_x     <= '0;
      op_y     <= '0;
    end else begin
      op_valid <= pair_valid;
      op_kind  <= pair_kind;
      op_flags <= pair_flags;
      if (pair_kind == KIND_CORR) begin
        op_x <= corr_i;
        op_y <= corr_q;
      end else begin
        op_x <= scaled_i + step_i;
        op_y <= scaled_q + step_q;
      end
    end
  end

endmodule
