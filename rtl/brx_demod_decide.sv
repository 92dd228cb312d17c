// ---------------------------------------------------------------------------
// brx_demod_decide.sv : frequency start, symbol decisions and output beats
// ---------------------------------------------------------------------------
module brx_demod_decide
  import brx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           afc_limit,
  input  logic [CHANNELS-1:0]  chan_cancel,

  // Current burst, held from its header until the next burst is taken,
  // which is at least 16 strobes after the header
  input  logic [2:0]           burst_chan,
  input  logic [1:0]           burst_class,
  input  logic [15:0]          burst_pos,
  input  logic [7:0]           burst_slot,

  // CORDIC results
  input  logic                 cor_valid,
  input  logic [1:0]           cor_kind,
  input  logic [4:0]           cor_flags,
  input  logic [PHASE_W-1:0]   cor_phase,

  // Output beats
  output logic                 dm_valid,
  output logic                 dm_first,
  output logic                 dm_last,
  output logic [2:0]           dm_chan,
  output logic [1:0]           dm_class,
  output logic [15:0]          dm_pos,
  output logic [7:0]           dm_slot,
  output logic [PHASE_W-1:0]   dm_freq,
  output logic                 dm_m_used,
  output logic [2:0]           dm_symbol,
  output logic [3:0]           dm_conf
);

  // -------------------------------------------------------------------------
  // Operation kinds and flags
  // -------------------------------------------------------------------------
  localparam logic [1:0] KIND_ON   = 2'd0;
  localparam logic [1:0] KIND_CORR = 2'd3;

  localparam int FLAG_HEADER = 0;
  localparam int FLAG_START  = 1;
  localparam int FLAG_END    = 2;
  localparam int FLAG_LAST   = 4;

  logic on_time;
  logic reference;
  logic correlation;

  assign on_time     = cor_valid && cor_kind == KIND_ON;
  assign reference   = on_time && cor_flags[FLAG_HEADER];
  assign correlation = cor_valid && cor_kind == KIND_CORR;

  // -------------------------------------------------------------------------
  // Management estimates
  // -------------------------------------------------------------------------
  // The final theta of each channel's last M burst, with its slot count.
  logic [CHANNELS-1:0]              estimate_valid;
  logic [CHANNELS-1:0][PHASE_W-1:0] estimate_theta;
  logic [CHANNELS-1:0][7:0]         estimate_slot;

  logic                 store_estimate;
  logic [PHASE_W-1:0]   theta_updated;
  logic [2:0]           record_chan;
  logic [1:0]           record_class;
  logic [7:0]           record_slot;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_estimate
    logic               store;
    logic               estimate_clk;
    logic [PHASE_W-1:0] stored_theta;
    logic [7:0]         stored_slot;

    assign store = store_estimate && record_chan == 3'(chan);

    brx_clock_gate u_estimate_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (estimate_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate_valid[chan] <= 1'b0;
      end else if (store) begin
        estimate_valid[chan] <= 1'b1;
      end else if (chan_cancel[chan]) begin
        estimate_valid[chan] <= 1'b0;
      end
    end

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_theta <= '0;
        stored_slot  <= '0;
      end else begin
        stored_theta <= theta_updated;
        stored_slot  <= record_slot;
      end
    end

    assign estimate_theta[chan] = stored_theta;
    assign estimate_slot[chan]  = stored_slot;
  end

  // -------------------------------------------------------------------------
  // Starting frequency
  // -------------------------------------------------------------------------
  // theta_c is the phase of C, or of -C for S1* and S2*. A V/D burst takes
  // the mean with its slot's M estimate when the two agree within the limit.
  logic [PHASE_W-1:0] own_theta;
  logic [PHASE_W-1:0] own_diff;
  logic               own_candidate;

  assign own_theta     = cor_phase ^ {burst_class[0] ^ burst_class[1], 11'd0};
  assign own_diff      = estimate_theta[burst_chan] - own_theta;
  assign own_candidate = estimate_valid[burst_chan] && estimate_slot[burst_chan] == burst_slot
                      && burst_class == CLASS_VD_S2;

  logic               start_valid;
  logic [PHASE_W-1:0] start_theta;
  logic [PHASE_W-1:0] start_diff;
  logic               start_candidate;
  logic               start_clk;

  brx_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (correlation),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= correlation;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_theta     <= '0;
      start_diff      <= '0;
      start_candidate <= 1'b0;
      record_chan     <= '0;
      record_class    <= '0;
      record_slot     <= '0;
    end else begin
      start_theta     <= own_theta;
      start_diff      <= own_diff;
      start_candidate <= own_candidate;
      record_chan     <= burst_chan;
      record_class    <= burst_class;
      record_slot     <= burst_slot;
    end
  end

  logic               agree;
  logic [PHASE_W-1:0] mean_theta;
  logic [PHASE_W-1:0] first_theta;

  assign agree       = start_candidate
                    && $signed(start_diff) <= $signed({4'd0, afc_limit})
                    && $signed(start_diff) >= -$signed({4'd0, afc_limit});
  assign mean_theta  = start_theta + {start_diff[11], start_diff[11:1]};
  assign first_theta = agree ? mean_theta : start_theta;

  // -------------------------------------------------------------------------
  // Phase change
  // -------------------------------------------------------------------------
  logic [PHASE_W-1:0] previous_phase;
  logic               change_valid;
  logic [4:0]         change_flags;
  logic [PHASE_W-1:0] change;
  logic               previous_clk;

  brx_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (on_time),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_phase <= '0;
    end else begin
      previous_phase <= cor_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
      change_flags <= '0;
      change       <= '0;
    end else begin
      change_valid <= on_time && !reference;
      change_flags <= cor_flags;
      change       <= cor_phase - previous_phase;
    end
  end

  // -------------------------------------------------------------------------
  // Frequency correction
  // -------------------------------------------------------------------------
  logic [PHASE_W-1:0] theta;
  logic               delta_valid;
  logic [4:0]         delta_flags;
  logic [PHASE_W-1:0] delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_flags <= '0;
      delta       <= '0;
    end else begin
      delta_valid <= change_valid;
      delta_flags <= change_flags;
      delta       <= change - theta;
    end
  end

  // -------------------------------------------------------------------------
  // Decision
  // -------------------------------------------------------------------------
  // m = round(Delta / 512) mod 8 and e = Delta - 512 m, which is the low
  // nine bits of Delta read as a signed number.
  logic [2:0] decision;
  logic [8:0] error;
  logic [4:0] error_coarse;
  logic [3:0] confidence;

  assign decision     = delta[11:9] + {2'b00, delta[8]};
  assign error        = delta[8:0];
  assign error_coarse = 5'((error[8] ? 9'd0 - error : error) >> 4);
  assign confidence   = error_coarse[4] ? 4'd0 : ~error_coarse[3:0];

  // The group sum starts at 8 so that the shift below rounds to nearest.
  logic [12:0] error_sum;
  logic        sum_valid;
  logic [4:0]  sum_flags;
  logic        sum_clk;

  brx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (delta_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
    end else begin
      error_sum <= (delta_flags[FLAG_START] ? 13'd8 : error_sum) + {{4{error[8]}}, error};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_flags <= '0;
    end else begin
      sum_valid <= delta_valid;
      sum_flags <= delta_flags;
    end
  end

  // -------------------------------------------------------------------------
  // Theta update
  // -------------------------------------------------------------------------
  logic theta_step;
  logic theta_load;
  logic theta_clk;

  assign theta_step     = sum_valid && sum_flags[FLAG_END];
  assign theta_updated  = theta + {{3{error_sum[12]}}, error_sum[12:4]};
  assign store_estimate = theta_step && sum_flags[FLAG_LAST] && record_class != CLASS_VD_S2;
  assign theta_load     = start_valid || theta_step;

  brx_clock_gate u_theta_gate (
    .clk     (clk),
    .enable  (theta_load),
    .scan_en (scan_en),
    .gclk    (theta_clk)
  );

  always_ff @(posedge theta_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (start_valid) begin
      theta <= first_theta;
    end else begin
      theta <= theta_updated;
    end
  end

  // -------------------------------------------------------------------------
  // Output beats
  // -------------------------------------------------------------------------
  // Channel and class hold for the whole burst. The other header fields are
  // valid on the dm_first beat only.
  assign dm_chan  = record_chan;
  assign dm_class = record_class;
  assign dm_pos   = burst_pos;
  assign dm_slot  = record_slot;

  logic header_clk;

  brx_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (start_valid),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_freq   <= '0;
      dm_m_used <= 1'b0;
    end else begin
      dm_freq   <= first_theta;
      dm_m_used <= agree;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid  <= 1'b0;
      dm_first  <= 1'b0;
      dm_last   <= 1'b0;
      dm_symbol <= '0;
      dm_conf   <= '0;
    end else begin
      dm_valid <= start_valid || delta_valid;
      dm_first <= start_valid;
      dm_last  <= delta_valid && delta_flags[FLAG_LAST];
      if (start_valid) begin
        dm_symbol <= '0;
        dm_conf   <= '0;
      end else if (delta_valid) begin
        dm_symbol <= decision ^ {1'b0, decision[2:1]};
        dm_conf   <= confidence;
      end
    end
  end

endmodule
