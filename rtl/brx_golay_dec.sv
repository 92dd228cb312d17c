// ---------------------------------------------------------------------------
// brx_golay_dec.sv : extended Golay (24,12) header decoder
// ---------------------------------------------------------------------------
module brx_golay_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] code,
  output logic        done,
  output logic        fail,
  output logic [1:0]  corrected,
  output logic [11:0] info
);

  // -------------------------------------------------------------------------
  // Code tables
  // -------------------------------------------------------------------------
  localparam logic [11:0] GENERATOR = 12'b1100_0111_0101;

  // Twelve check bits {remainder of data(x) x^11 by g(x), overall parity}
  function automatic logic [11:0] check_bits(input logic [11:0] data);
    logic [22:0] remainder;
    remainder = {data, 11'b0};
    for (int bit_index = 22; bit_index >= 11; bit_index--) begin
      if (remainder[bit_index]) begin
        remainder = remainder ^ (23'(GENERATOR) << (bit_index - 11));
      end
    end
    return {remainder[10:0], ^{data, remainder[10:0]}};
  endfunction

  // Tables of sixteen 12-bit rows. Row 0 is the zero pattern and row n + 1
  // belongs to bit n.
  function automatic logic [191:0] info_rows();
    logic [191:0] rows;
    rows = '0;
    for (int n = 0; n < 12; n++) begin
      rows[(n + 1) * 12 +: 12] = check_bits(12'(1) << n);
    end
    return rows;
  endfunction

  // The code is self-dual, so the rows for check-bit errors are the
  // columns of the info-bit rows.
  function automatic logic [191:0] check_rows();
    logic [191:0] rows;
    logic [191:0] info_table;
    rows = '0;
    info_table = info_rows();
    for (int n = 0; n < 12; n++) begin
      for (int m = 0; m < 12; m++) begin
        rows[(n + 1) * 12 + m] = info_table[(m + 1) * 12 + n];
      end
    end
    return rows;
  endfunction

  function automatic logic [191:0] unit_rows();
    logic [191:0] rows;
    rows = '0;
    for (int n = 0; n < 12; n++) begin
      rows[(n + 1) * 12 + n] = 1'b1;
    end
    return rows;
  endfunction

  localparam logic [191:0] INFO_ROW  = info_rows();
  localparam logic [191:0] CHECK_ROW = check_rows();
  localparam logic [191:0] UNIT_ROW  = unit_rows();

  function automatic logic [3:0] weight(input logic [11:0] vector);
    logic [3:0] count;
    count = '0;
    for (int n = 0; n < 12; n++) begin
      count = count + 4'(vector[n]);
    end
    return count;
  endfunction

  // -------------------------------------------------------------------------
  // Syndromes
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    TRANSPOSE,
    SEARCH
  } phase_t;

  phase_t      phase;
  logic [3:0]  step;
  logic [11:0] received;
  logic [11:0] syndrome;
  logic [11:0] cross_syndrome;
  logic [11:0] code_syndrome;
  logic [11:0] cross_next;

  always_comb begin
    code_syndrome = code[11:0];
    for (int n = 0; n < 12; n++) begin
      if (code[12 + n]) begin
        code_syndrome = code_syndrome ^ INFO_ROW[(n + 1) * 12 +: 12];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      cross_next[n] = ^(syndrome & INFO_ROW[(n + 1) * 12 +: 12]);
    end
  end

  // -------------------------------------------------------------------------
  // Pattern search
  // -------------------------------------------------------------------------
  // Step 0 tries errors in one half only (up to three), step n + 1 tries
  // one error at bit n of the other half plus up to two in this half.
  logic [11:0] info_pattern;
  logic [11:0] check_pattern;
  logic [3:0]  info_weight;
  logic [3:0]  check_weight;
  logic [3:0]  limit;
  logic        info_match;
  logic        check_match;
  logic [3:0]  extra;
  logic        last_step;

  assign info_pattern  = syndrome ^ INFO_ROW[step * 12 +: 12];
  assign check_pattern = cross_syndrome ^ CHECK_ROW[step * 12 +: 12];
  assign info_weight   = weight(info_pattern);
  assign check_weight  = weight(check_pattern);
  assign limit         = (step == 4'd0) ? 4'd3 : 4'd2;
  assign extra         = (step == 4'd0) ? 4'd0 : 4'd1;
  assign info_match    = info_weight <= limit;
  assign check_match   = check_weight <= limit;
  assign last_step     = step == 4'd12;

  // -------------------------------------------------------------------------
  // Decoder sequence
  // -------------------------------------------------------------------------
  logic code_load;
  logic code_clk;
  logic cross_load;
  logic cross_clk;
  logic result_load;
  logic result_clk;
  logic in_reset;

  assign code_load   = (phase == IDLE) && start;
  assign cross_load  = phase == TRANSPOSE;
  assign result_load = (phase == SEARCH) && (info_match || check_match || last_step);

  // Every gate is open during reset. In simulation the synchronized reset
  // starts low with no falling edge, so a gated register would keep its
  // start value instead of taking its reset value.
  assign in_reset = !rst_n;

  brx_clock_gate u_code_gate (
    .clk     (clk),
    .enable  (code_load || in_reset),
    .scan_en (scan_en),
    .gclk    (code_clk)
  );

  brx_clock_gate u_cross_gate (
    .clk     (clk),
    .enable  (cross_load || in_reset),
    .scan_en (scan_en),
    .gclk    (cross_clk)
  );

  brx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_load || in_reset),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= TRANSPOSE;
          end
        end

        TRANSPOSE: begin
          step  <= '0;
          phase <= SEARCH;
        end

        default: begin
          if (info_match || check_match || last_step) begin
            done  <= 1'b1;
            phase <= IDLE;
          end else begin
            step <= step + 4'd1;
          end
        end
      endcase
    end
  end

  // Received word
  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      syndrome <= '0;
    end else begin
      received <= code[23:12];
      syndrome <= code_syndrome;
    end
  end

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_syndrome <= '0;
    end else begin
      cross_syndrome <= cross_next;
    end
  end

  // Decoded word
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      info      <= '0;
      corrected <= '0;
      fail      <= 1'b0;
    end else if (info_match) begin
      info      <= received ^ UNIT_ROW[step * 12 +: 12];
      corrected <= 2'(info_weight + extra);
      fail      <= 1'b0;
    end else if (check_match) begin
      info      <= received ^ check_pattern;
      corrected <= 2'(check_weight + extra);
      fail      <= 1'b0;
    end else begin
      info      <= received;
      corrected <= '0;
      fail      <= 1'b1;
    end
  end

endmodule
