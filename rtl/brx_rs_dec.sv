// ---------------------------------------------------------------------------
// brx_rs_dec.sv : RS(72,62) errors-and-erasures decoder
// ---------------------------------------------------------------------------
module brx_rs_dec (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Octets in order of transmission, confidence for erasure selection
  input  logic       oct_valid,
  input  logic [7:0] oct_data,
  input  logic [3:0] oct_conf,
  input  logic       oct_last,
  input  logic [3:0] max_erase,
  input  logic [3:0] conf_thresh,

  // Result, held until acknowledged
  output logic       done,
  output logic       res_valid,
  output logic       res_fail,
  output logic [3:0] res_count,
  output logic [3:0] res_erasures,
  input  logic       res_ack,

  // Data octet corrections, lowest octet index first
  output logic       fix_valid,
  output logic [5:0] fix_index,
  output logic [7:0] fix_value,
  input  logic       fix_pop
);

  // -------------------------------------------------------------------------
  // GF(2^8) arithmetic, p(x) = x^8 + x^7 + x^2 + x + 1, alpha = 0x02
  // -------------------------------------------------------------------------
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h87 : 8'h00);
  endfunction

  // Tables hold 8-bit entries, entry k in bits [8k + 7:8k]
  function automatic logic [119:0] residues();
    logic [119:0] table_out;
    logic [7:0]   value;
    value = 8'h01;
    for (int k = 0; k < 15; k++) begin
      table_out[k * 8 +: 8] = value;
      value = times_alpha(value);
    end
    return table_out;
  endfunction

  localparam logic [119:0] RESIDUE = residues();

  // Carry-less product first, then its reduction, which keeps both stages
  // as plain XOR trees
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] wide;
    logic [7:0]  product;
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        wide = wide ^ (15'(a) << i);
      end
    end
    product = '0;
    for (int k = 0; k < 15; k++) begin
      if (wide[k]) begin
        product = product ^ RESIDUE[k * 8 +: 8];
      end
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int k = 0; k < exponent % 255; k++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  function automatic logic [2047:0] inverses();
    logic [2047:0] table_out;
    logic [2039:0] powers;
    logic [7:0]    value;
    value = 8'h01;
    for (int k = 0; k < 255; k++) begin
      powers[k * 8 +: 8] = value;
      value = times_alpha(value);
    end
    table_out = '0;
    for (int k = 0; k < 255; k++) begin
      table_out[powers[k * 8 +: 8] * 8 +: 8] = powers[((255 - k) % 255) * 8 +: 8];
    end
    return table_out;
  endfunction

  localparam logic [2047:0] INVERSE = inverses();

  // Code constants
  localparam int         FIRST_ROOT = 120;
  localparam int         PARITY     = 10;
  localparam int         LENGTH     = 72;
  localparam logic [7:0] LOCATOR_0  = gf_pow(LENGTH - 1);
  localparam logic [7:0] ALPHA_INV  = gf_pow(254);

  // Syndrome roots alpha^(120 + k), Chien steps alpha^-j for the locator
  // and alpha^-(120 + j) for the evaluator
  function automatic logic [87:0] power_table(input int first, input int stride);
    logic [87:0] table_out;
    for (int k = 0; k < 11; k++) begin
      table_out[k * 8 +: 8] = gf_pow(first + stride * k + 255);
    end
    return table_out;
  endfunction

  localparam logic [87:0] SYNDROME_ROOT = power_table(FIRST_ROOT, 1);
  localparam logic [87:0] CHIEN_STEP    = power_table(0, -1);
  localparam logic [87:0] OMEGA_STEP    = power_table(-FIRST_ROOT, -1);

  // -------------------------------------------------------------------------
  // Syndromes, accumulated as the octets arrive
  // -------------------------------------------------------------------------
  logic [9:0][7:0] syndrome;
  logic [9:0][7:0] syndrome_next;
  logic            codeword_start;
  logic [7:0]      locator;
  logic            syndrome_clk;
  logic            in_reset;

  always_comb begin
    for (int k = 0; k < PARITY; k++) begin
      if (codeword_start) begin
        syndrome_next[k] = oct_data;
      end else begin
        syndrome_next[k] = gf_mul(syndrome[k], SYNDROME_ROOT[k * 8 +: 8]) ^ oct_data;
      end
    end
  end

  // Every gate is open during reset. In simulation the synchronized reset
  // starts low with no falling edge, so a gated register would keep its
  // start value instead of taking its reset value.
  assign in_reset = !rst_n;

  brx_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (oct_valid || in_reset),
    .scan_en (scan_en),
    .gclk    (syndrome_clk)
  );

  // The locator of octet i is alpha^(71 - i)
  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome       <= '0;
      codeword_start <= 1'b1;
      locator        <= LOCATOR_0;
    end else begin
      syndrome       <= syndrome_next;
      codeword_start <= oct_last;
      locator        <= oct_last ? LOCATOR_0 : gf_mul(locator, ALPHA_INV);
    end
  end

  // -------------------------------------------------------------------------
  // Erasure list
  // -------------------------------------------------------------------------
  // Kept sorted by confidence. A new octet goes behind every entry of equal
  // confidence, so the earlier octet wins a tie.
  typedef enum logic [2:0] {
    IDLE,
    ERASE,
    DISC,
    COEF,
    UPDATE,
    OMEGA,
    CHIEN
  } phase_t;

  phase_t          phase;
  logic [9:0][3:0] erase_conf;
  logic [9:0][7:0] erase_loc;
  logic [3:0]      erase_count;
  logic [3:0]      erase_limit;
  logic [9:0]      behind;
  logic [9:0]      opening;
  logic            room;
  logic            insert;
  logic            erase_step;
  logic            erase_load;
  logic            erase_clk;

  assign erase_limit = (max_erase > 4'd10) ? 4'd10 : max_erase;
  assign room        = (erase_limit != 4'd0) && behind[erase_limit - 4'd1];
  assign insert      = oct_valid && (oct_conf < conf_thresh) && room;
  assign erase_step  = (phase == ERASE) && (erase_count != 4'd0);
  assign erase_load  = erase_step || insert;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      behind[j] = (4'(j) >= erase_count) || (oct_conf < erase_conf[j]);
    end
    opening[0] = behind[0];
    for (int j = 1; j < 10; j++) begin
      opening[j] = behind[j] && !behind[j - 1];
    end
  end

  brx_clock_gate u_erase_gate (
    .clk     (clk),
    .enable  (erase_load || in_reset),
    .scan_en (scan_en),
    .gclk    (erase_clk)
  );

  always_ff @(posedge erase_clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_conf  <= '0;
      erase_loc   <= '0;
      erase_count <= '0;
    end else if (erase_step) begin
      for (int j = 0; j < 9; j++) begin
        erase_conf[j] <= erase_conf[j + 1];
        erase_loc[j]  <= erase_loc[j + 1];
      end
      erase_count <= erase_count - 4'd1;
    end else begin
      if (opening[0]) begin
        erase_conf[0] <= oct_conf;
        erase_loc[0]  <= locator;
      end
      for (int j = 1; j < 10; j++) begin
        if (opening[j]) begin
          erase_conf[j] <= oct_conf;
          erase_loc[j]  <= locator;
        end else if (behind[j]) begin
          erase_conf[j] <= erase_conf[j - 1];
          erase_loc[j]  <= erase_loc[j - 1];
        end
      end
      if (erase_count < erase_limit) begin
        erase_count <= erase_count + 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shared multipliers
  // -------------------------------------------------------------------------
  // rotor[m] holds S(k - m) at step k. It turns once per step, so after ten
  // steps it is back in place for the evaluator.
  logic [9:0][7:0]  rotor;
  logic [9:0]       window;
  logic [3:0]       step;
  logic [3:0]       erasures;
  logic [3:0]       degree;
  logic [10:0][7:0] lambda;
  logic [10:0][7:0] prior;
  logic [10:0][7:0] lambda_sum;
  logic [7:0]       delta;
  logic [7:0]       coef;
  logic [7:0]       prior_inv;
  logic             lengthen;
  logic [9:0][7:0]  mul_a;
  logic [9:0][7:0]  mul_b;
  logic [9:0][7:0]  product;
  logic [7:0]       inner;
  logic [7:0]       even_sum;
  logic [7:0]       odd_sum;
  logic [7:0]       omega_sum;
  logic [7:0]       inverse;
  logic [7:0]       forney_num;
  logic [7:0]       forney_inv;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      case (phase)
        ERASE: begin
          mul_a[m] = erase_loc[0];
          mul_b[m] = prior[m];
        end
        UPDATE: begin
          mul_a[m] = coef;
          mul_b[m] = prior[m];
        end
        default: begin
          mul_a[m] = lambda[m];
          mul_b[m] = window[m] ? rotor[m] : 8'h00;
        end
      endcase
    end

    if (phase == COEF) begin
      mul_a[0] = delta;
      mul_b[0] = prior_inv;
    end

    if (phase == CHIEN) begin
      mul_a[2] = forney_num;
      mul_b[2] = forney_inv;
    end
  end

  always_comb begin
    inner = '0;
    for (int m = 0; m < 10; m++) begin
      product[m] = gf_mul(mul_a[m], mul_b[m]);
      inner = inner ^ product[m];
    end
  end

  always_comb begin
    lambda_sum[0] = lambda[0];
    for (int m = 0; m < 10; m++) begin
      lambda_sum[m + 1] = lambda[m + 1] ^ product[m];
    end
  end

  // -------------------------------------------------------------------------
  // Chien search and Forney terms
  // -------------------------------------------------------------------------
  // At position p the terms hold lambda_j x^j and omega_j x^(120 + j) for
  // x = alpha^-p. The error value is x^120 omega(x) / (x lambda'(x)), and
  // the odd terms of lambda give x lambda'(x).
  logic [6:0]      position;
  logic            root;
  logic            root_found;
  logic [6:0]      root_position;
  logic [3:0]      roots;
  logic            excess;
  logic            failed;
  logic            push;
  logic [9:0][5:0] fix_slot_index;
  logic [9:0][7:0] fix_slot_value;
  logic [3:0]      fix_count;

  always_comb begin
    even_sum  = '0;
    odd_sum   = '0;
    omega_sum = '0;
    for (int j = 0; j < 11; j++) begin
      if (j % 2 == 0) begin
        even_sum = even_sum ^ lambda[j];
      end else begin
        odd_sum = odd_sum ^ lambda[j];
      end
    end
    for (int j = 0; j < 10; j++) begin
      omega_sum = omega_sum ^ prior[j];
    end
  end

  assign inverse = INVERSE[((phase == CHIEN) ? odd_sum : delta) * 8 +: 8];
  assign root    = (even_sum == odd_sum) && (position < 7'(LENGTH));
  assign push    = root_found && (root_position >= 7'(PARITY));

  // Decoding fails when the roots do not match the locator, or when the
  // locator claims more errors than the parity can cover.
  assign failed = (roots != degree) || excess || ({1'b0, degree, 1'b0} > (6'd10 + 6'(erasures)));

  // -------------------------------------------------------------------------
  // Decoder sequence
  // -------------------------------------------------------------------------
  logic codeword_end;
  logic lambda_load;
  logic lambda_clk;
  logic prior_load;
  logic prior_clk;
  logic rotor_load;
  logic rotor_clk;
  logic window_load;
  logic window_clk;
  logic inverse_load;
  logic inverse_clk;
  logic delta_load;
  logic delta_clk;
  logic coef_load;
  logic coef_clk;
  logic forney_load;
  logic forney_clk;
  logic result_load;
  logic result_clk;

  assign codeword_end = oct_valid && oct_last;
  assign lambda_load  = codeword_end || erase_step || (phase == UPDATE) || (phase == CHIEN);
  assign prior_load   = codeword_end || erase_step || (phase == UPDATE) || (phase == OMEGA) || (phase == CHIEN);
  assign rotor_load   = codeword_end || erase_step || (phase == UPDATE) || (phase == OMEGA);
  assign window_load  = rotor_load || ((phase == ERASE) && (step == 4'd10));
  assign inverse_load = codeword_end || ((phase == UPDATE) && lengthen);
  assign delta_load   = !codeword_end && (phase == DISC);
  assign coef_load    = !codeword_end && (phase == COEF);
  assign forney_load  = !codeword_end && (phase == CHIEN);
  assign result_load  = forney_load && (position == 7'(LENGTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      erasures  <= '0;
      degree    <= '0;
      excess    <= 1'b0;
      position  <= '0;
      roots     <= '0;
      done      <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      done <= 1'b0;

      if (res_ack) begin
        res_valid <= 1'b0;
      end

      if (codeword_end) begin
        phase    <= ERASE;
        erasures <= '0;
        degree   <= '0;
      end else begin
        case (phase)
          // Erasure locator, one erasure per cycle
          ERASE: begin
            if (erase_step) begin
              erasures <= erasures + 4'd1;
              degree   <= degree + 4'd1;
            end else if (step == 4'd10) begin
              phase <= OMEGA;
            end else begin
              phase <= DISC;
            end
          end

          // Berlekamp-Massey, three cycles per step
          DISC: begin
            phase <= COEF;
          end

          COEF: begin
            phase <= UPDATE;
          end

          UPDATE: begin
            if (lengthen) begin
              degree <= step + 4'd1 + erasures - degree;
            end
            if (step == 4'd9) begin
              phase <= OMEGA;
            end else begin
              phase <= DISC;
            end
          end

          // Evaluator omega(x) = S(x) lambda(x) mod x^10, shifted into prior
          // from omega_0 up, so prior[j] ends as omega_(9 - j)
          OMEGA: begin
            excess <= 1'b0;
            for (int j = 1; j < 11; j++) begin
              if ((lambda[j] != 8'h00) && (4'(j) > degree)) begin
                excess <= 1'b1;
              end
            end
            if (step == 4'd9) begin
              position <= '0;
              roots    <= '0;
              phase    <= CHIEN;
            end
          end

          // One position per cycle, Forney two cycles behind
          CHIEN: begin
            position <= position + 7'd1;
            if (root) begin
              roots <= roots + 4'd1;
            end
            if (position == 7'(LENGTH)) begin
              res_valid <= 1'b1;
              done      <= 1'b1;
              phase     <= IDLE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Locator
  brx_clock_gate u_lambda_gate (
    .clk     (clk),
    .enable  (lambda_load || in_reset),
    .scan_en (scan_en),
    .gclk    (lambda_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= '0;
    end else if (codeword_end) begin
      lambda <= 88'd1;
    end else if (phase == CHIEN) begin
      for (int j = 1; j < 11; j++) begin
        lambda[j] <= gf_mul(lambda[j], CHIEN_STEP[j * 8 +: 8]);
      end
    end else begin
      lambda <= lambda_sum;
    end
  end

  // Prior locator, then the evaluator
  brx_clock_gate u_prior_gate (
    .clk     (clk),
    .enable  (prior_load || in_reset),
    .scan_en (scan_en),
    .gclk    (prior_clk)
  );

  always_ff @(posedge prior_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior <= '0;
    end else if (codeword_end) begin
      prior <= 88'd1;
    end else begin
      case (phase)
        UPDATE: begin
          if (lengthen) begin
            prior <= lambda;
          end else begin
            prior <= {prior[9:0], 8'h00};
          end
        end

        OMEGA: begin
          prior <= {prior[9:0], inner};
        end

        CHIEN: begin
          for (int j = 0; j < 10; j++) begin
            prior[j] <= gf_mul(prior[j], OMEGA_STEP[(9 - j) * 8 +: 8]);
          end
        end

        // Erasure step
        default: begin
          prior <= lambda_sum;
        end
      endcase
    end
  end

  // Syndrome rotor
  brx_clock_gate u_rotor_gate (
    .clk     (clk),
    .enable  (rotor_load || in_reset),
    .scan_en (scan_en),
    .gclk    (rotor_clk)
  );

  always_ff @(posedge rotor_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotor <= '0;
    end else if (codeword_end) begin
      rotor[0] <= syndrome_next[0];
      for (int m = 1; m < 10; m++) begin
        rotor[m] <= syndrome_next[10 - m];
      end
    end else begin
      rotor <= {rotor[8:0], rotor[9]};
    end
  end

  // Window and step count
  brx_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_load || in_reset),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      step   <= '0;
    end else if (codeword_end) begin
      window <= 10'd1;
      step   <= '0;
    end else begin
      case (phase)
        ERASE: begin
          if (erase_step) begin
            window <= {window[8:0], 1'b1};
            step   <= step + 4'd1;
          end else begin
            window <= 10'd1;
            step   <= '0;
          end
        end

        UPDATE: begin
          if (step == 4'd9) begin
            window <= 10'd1;
            step   <= '0;
          end else begin
            window <= {window[8:0], 1'b1};
            step   <= step + 4'd1;
          end
        end

        // Evaluator
        default: begin
          window <= {window[8:0], 1'b1};
          if (step != 4'd9) begin
            step <= step + 4'd1;
          end
        end
      endcase
    end
  end

  // Inverse of the prior discrepancy
  brx_clock_gate u_inverse_gate (
    .clk     (clk),
    .enable  (inverse_load || in_reset),
    .scan_en (scan_en),
    .gclk    (inverse_clk)
  );

  always_ff @(posedge inverse_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_inv <= '0;
    end else if (codeword_end) begin
      prior_inv <= 8'h01;
    end else begin
      prior_inv <= inverse;
    end
  end

  // Discrepancy
  brx_clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (delta_load || in_reset),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else begin
      delta <= inner;
    end
  end

  // Update coefficient
  brx_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (coef_load || in_reset),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef     <= '0;
      lengthen <= 1'b0;
    end else begin
      coef     <= product[0];
      lengthen <= (delta != 8'h00) && ({1'b0, degree, 1'b0} <= (6'(step) + 6'(erasures)));
    end
  end

  // Forney terms
  brx_clock_gate u_forney_gate (
    .clk     (clk),
    .enable  (forney_load || in_reset),
    .scan_en (scan_en),
    .gclk    (forney_clk)
  );

  always_ff @(posedge forney_clk or negedge rst_n) begin
    if (!rst_n) begin
      forney_num    <= '0;
      forney_inv    <= '0;
      root_found    <= 1'b0;
      root_position <= '0;
    end else begin
      forney_num    <= omega_sum;
      forney_inv    <= inverse;
      root_found    <= root;
      root_position <= position;
    end
  end

  // Result
  brx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_load || in_reset),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_fail     <= 1'b0;
      res_count    <= '0;
      res_erasures <= '0;
    end else begin
      res_fail     <= failed;
      res_count    <= failed ? 4'd0 : degree;
      res_erasures <= erasures;
    end
  end

  // -------------------------------------------------------------------------
  // Correction stack
  // -------------------------------------------------------------------------
  // Positions are searched from the last octet backwards, so the top of the
  // stack is always the lowest octet index.
  logic fix_load;
  logic fix_clk;

  assign fix_valid = fix_count != 4'd0;
  assign fix_load  = res_ack || push || fix_pop;
  assign fix_index = fix_slot_index[0];
  assign fix_value = fix_slot_value[0];

  brx_clock_gate u_fix_gate (
    .clk     (clk),
    .enable  (fix_load || in_reset),
    .scan_en (scan_en),
    .gclk    (fix_clk)
  );

  always_ff @(posedge fix_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_slot_index <= '0;
      fix_slot_value <= '0;
      fix_count      <= '0;
    end else if (res_ack) begin
      fix_count <= '0;
    end else if (push) begin
      fix_slot_index[0] <= 6'(7'(LENGTH - 1) - root_position);
      fix_slot_value[0] <= product[2];
      for (int j = 1; j < 10; j++) begin
        fix_slot_index[j] <= fix_slot_index[j - 1];
        fix_slot_value[j] <= fix_slot_value[j - 1];
      end
      fix_count <= fix_count + 4'd1;
    end else begin
      for (int j = 0; j < 9; j++) begin
        fix_slot_index[j] <= fix_slot_index[j + 1];
        fix_slot_value[j] <= fix_slot_value[j + 1];
      end
      fix_count <= fix_count - 4'd1;
    end
  end

endmodule
