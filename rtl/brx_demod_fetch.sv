// ---------------------------------------------------------------------------
// brx_demod_fetch.sv : strobe timing and ring reads of the demodulator
// ---------------------------------------------------------------------------
module brx_demod_fetch
  import brx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Ready burst at the head of the queue
  input  logic                      head_valid,
  input  logic [2:0]                head_chan,
  input  logic [1:0]                head_class,
  input  logic [9:0]                head_index,
  output logic                      head_take,

  // Strobe step from the early and late sums
  input  logic                      step_valid,
  input  logic [1:0]                step_dir,

  // Ring read port
  output logic [CHANNELS-1:0]       rd_req,
  output logic [RING_ADDR_W-1:0]    rd_addr,
  input  logic [CHANNELS-1:0]       rd_gnt,
  input  logic [CHANNELS-1:0]       rd_valid,
  input  logic [CHANNELS-1:0][47:0] rd_data,

  // Three samples around one strobe
  output logic                      smp_load,
  output logic [23:0]               smp_x0,
  output logic [23:0]               smp_x1,
  output logic [23:0]               smp_x2,
  output logic [1:0]                smp_u,
  output logic [4:0]                smp_flags
);

  // -------------------------------------------------------------------------
  // Symbol flags
  // -------------------------------------------------------------------------
  localparam int FLAG_HEADER = 0;
  localparam int FLAG_START  = 1;
  localparam int FLAG_END    = 2;
  localparam int FLAG_REPORT = 3;
  localparam int FLAG_LAST   = 4;

  // -------------------------------------------------------------------------
  // Burst load
  // -------------------------------------------------------------------------
  logic       burst_active;
  logic [2:0] burst_chan;
  logic       burst_long;
  logic [7:0] symbol;
  logic [9:0] symbol_base;

  assign head_take = head_valid && !burst_active;

  // -------------------------------------------------------------------------
  // Strobe adjustment
  // -------------------------------------------------------------------------
  // The adjustment a is kept with its sample offset (a - 2) >>> 2, that
  // offset plus 2, and its quarter (a - 2) & 3, so the address needs one add.
  // The step decided over symbols 8 g to 8 g + 7 applies from symbol
  // 8 g + 16 on, which leaves the CORDIC and the sums time to deliver it.
  logic [4:0] adjust;
  logic [2:0] adjust_offset;
  logic [2:0] adjust_offset_far;
  logic [1:0] adjust_quarter;

  logic       step_pending;
  logic [1:0] step_pending_dir;
  logic       next_ready;
  logic [4:0] next_adjust;
  logic [2:0] next_offset;
  logic [2:0] next_offset_far;
  logic [1:0] next_quarter;

  logic [4:0] stepped;
  logic [4:0] clamped;
  logic [4:0] clamped_less_two;

  always_comb begin
    stepped = adjust + {{3{step_pending_dir[1]}}, step_pending_dir};
    clamped = stepped;
    if ($signed(stepped) > 5'sd8) begin
      clamped = 5'd8;
    end else if ($signed(stepped) < -5'sd8) begin
      clamped = 5'h18;
    end
    clamped_less_two = clamped - 5'd2;
  end

  // -------------------------------------------------------------------------
  // Next symbol descriptor
  // -------------------------------------------------------------------------
  // Symbol k is counted as symbol = k + 1, the header being 0 with a = 0.
  // Its strobe is 4 n_p + 16 (k + 1) + a, and it needs samples i0 to i0 + 2
  // with i0 = n_p + 4 (k + 1) + ((a - 2) >>> 2).
  logic       next_valid;
  logic       next_take;
  logic [2:0] next_chan;
  logic [8:0] next_word;
  logic [8:0] next_word_far;
  logic       next_odd;
  logic [1:0] next_u;
  logic [4:0] next_flags;

  logic       apply_point;
  logic       generate_symbol;
  logic [2:0] use_offset;
  logic [2:0] use_offset_far;
  logic [1:0] use_quarter;
  logic [9:0] first_index;
  logic [8:0] far_word;
  logic [4:0] flags;

  // The descriptor is refilled in the cycle after it is taken, which keeps
  // rd_gnt out of the address arithmetic.
  assign apply_point     = symbol >= 8'd17 && symbol[2:0] == 3'd1;
  assign generate_symbol = burst_active && !next_valid && (!apply_point || next_ready);
  assign use_offset      = apply_point ? next_offset : adjust_offset;
  assign use_offset_far  = apply_point ? next_offset_far : adjust_offset_far;
  assign use_quarter     = apply_point ? next_quarter : adjust_quarter;
  assign first_index     = symbol_base + {{7{use_offset[2]}}, use_offset};
  assign far_word        = 9'((symbol_base + {{7{use_offset_far[2]}}, use_offset_far}) >> 1);

  // A step is reported only when it is still used inside the burst.
  always_comb begin
    flags              = '0;
    flags[FLAG_HEADER] = symbol == 8'd0;
    flags[FLAG_START]  = symbol[2:0] == 3'd1;
    flags[FLAG_END]    = symbol[2:0] == 3'd0 && symbol != 8'd0;
    flags[FLAG_REPORT] = flags[FLAG_END] && burst_long && symbol < 8'd192;
    flags[FLAG_LAST]   = burst_long ? symbol == 8'd200 : symbol == 8'd16;
  end

  // Burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_chan   <= '0;
      burst_long   <= 1'b0;
    end else if (head_take) begin
      burst_active <= 1'b1;
      burst_chan   <= head_chan;
      burst_long   <= head_class == CLASS_VD_S2;
    end else if (generate_symbol && flags[FLAG_LAST]) begin
      burst_active <= 1'b0;
    end
  end

  // Symbol count
  logic symbol_load;
  logic symbol_clk;

  assign symbol_load = head_take || generate_symbol;

  brx_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (symbol_load),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol      <= '0;
      symbol_base <= '0;
    end else if (head_take) begin
      symbol      <= 8'd0;
      symbol_base <= head_index;
    end else begin
      symbol      <= symbol + 8'd1;
      symbol_base <= symbol_base + 10'd4;
    end
  end

  // Strobe adjustment in use
  logic adjust_load;
  logic adjust_clk;

  assign adjust_load = head_take || (generate_symbol && apply_point);

  brx_clock_gate u_adjust_gate (
    .clk     (clk),
    .enable  (adjust_load),
    .scan_en (scan_en),
    .gclk    (adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust            <= '0;
      adjust_offset     <= '0;
      adjust_offset_far <= '0;
      adjust_quarter    <= '0;
    end else if (head_take) begin
      adjust            <= 5'd0;
      adjust_offset     <= 3'h7;
      adjust_offset_far <= 3'd1;
      adjust_quarter    <= 2'd2;
    end else begin
      adjust            <= next_adjust;
      adjust_offset     <= next_offset;
      adjust_offset_far <= next_offset_far;
      adjust_quarter    <= next_quarter;
    end
  end

  // Pending step and the adjustment it leads to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending     <= 1'b0;
      step_pending_dir <= '0;
      next_ready       <= 1'b0;
      next_adjust      <= '0;
      next_offset      <= '0;
      next_offset_far  <= '0;
      next_quarter     <= '0;
    end else begin
      if (step_valid) begin
        step_pending     <= 1'b1;
        step_pending_dir <= step_dir;
      end else if (head_take || (generate_symbol && apply_point)) begin
        step_pending     <= 1'b0;
      end
      next_ready      <= step_pending && !head_take && !(generate_symbol && apply_point);
      next_adjust     <= clamped;
      next_offset     <= clamped_less_two[4:2];
      next_offset_far <= clamped_less_two[4:2] + 3'd2;
      next_quarter    <= clamped_less_two[1:0];
    end
  end

  // Descriptor register
  logic descriptor_clk;

  brx_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (generate_symbol),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (generate_symbol) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chan     <= '0;
      next_word     <= '0;
      next_word_far <= '0;
      next_odd      <= 1'b0;
      next_u        <= '0;
      next_flags    <= '0;
    end else begin
      next_chan     <= burst_chan;
      next_word     <= first_index[9:1];
      next_word_far <= far_word;
      next_odd      <= first_index[0];
      next_u        <= use_quarter;
      next_flags    <= flags;
    end
  end

  // -------------------------------------------------------------------------
  // Read requests
  // -------------------------------------------------------------------------
  // Each symbol reads two words. The second read of a symbol is granted at
  // least four cycles after that of the previous one, so the sample
  // registers stay still while the interpolator uses them.
  logic       current_valid;
  logic       current_first_done;
  logic [2:0] current_chan;
  logic [8:0] current_word_far;
  logic       current_odd;
  logic [1:0] current_u;
  logic [4:0] current_flags;
  logic       req_second;
  logic [1:0] since_second;

  logic       granted;
  logic       first_granted;
  logic       second_granted;
  logic       port_free;
  logic       second_waiting;
  logic       load_second;
  logic       load_first;

  assign granted        = |(rd_gnt & rd_req);
  assign first_granted  = granted && !req_second;
  assign second_granted = granted && req_second;
  assign port_free      = rd_req == '0 || granted;
  assign second_waiting = current_valid && (current_first_done || first_granted) && !second_granted;
  assign load_second    = port_free && second_waiting && since_second == 2'd3;
  assign load_first     = port_free && !second_waiting && next_valid;
  assign next_take      = load_first;

  // Request register
  logic request_clk;
  logic address_load;
  logic address_clk;

  assign address_load = load_second || load_first;

  brx_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (port_free),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  brx_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
    end else if (load_second) begin
      rd_req <= CHANNELS'(1) << current_chan;
    end else if (load_first) begin
      rd_req <= CHANNELS'(1) << next_chan;
    end else begin
      rd_req <= '0;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr    <= '0;
      req_second <= 1'b0;
    end else if (load_second) begin
      rd_addr    <= current_word_far;
      req_second <= 1'b1;
    end else begin
      rd_addr    <= next_word;
      req_second <= 1'b0;
    end
  end

  // Symbol in flight
  logic current_clk;

  brx_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (load_first),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_chan     <= '0;
      current_word_far <= '0;
      current_odd      <= 1'b0;
      current_u        <= '0;
      current_flags    <= '0;
    end else begin
      current_chan     <= next_chan;
      current_word_far <= next_word_far;
      current_odd      <= next_odd;
      current_u        <= next_u;
      current_flags    <= next_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid      <= 1'b0;
      current_first_done <= 1'b0;
    end else begin
      if (load_first) begin
        current_valid      <= 1'b1;
        current_first_done <= 1'b0;
      end else begin
        if (second_granted) begin
          current_valid <= 1'b0;
        end
        if (first_granted) begin
          current_first_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_second <= 2'd3;
    end else if (second_granted) begin
      since_second <= 2'd1;
    end else if (since_second != 2'd3) begin
      since_second <= since_second + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------
  // Read data comes two cycles after the grant, in grant order.
  logic        returned_second [2];
  logic [2:0]  returned_chan   [2];
  logic        symbol_odd;
  logic [1:0]  symbol_u;
  logic [4:0]  symbol_flags;
  logic [47:0] first_word;
  logic [47:0] read_word;
  logic        read_arrived;
  logic        first_arrived;
  logic        second_arrived;
  logic        granted_clk;
  logic        first_clk;
  logic        sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_second[0] <= 1'b0;
      returned_second[1] <= 1'b0;
      returned_chan[0]   <= '0;
      returned_chan[1]   <= '0;
    end else begin
      returned_second[0] <= second_granted;
      returned_second[1] <= returned_second[0];
      returned_chan[0]   <= current_chan;
      returned_chan[1]   <= returned_chan[0];
    end
  end

  brx_clock_gate u_granted_gate (
    .clk     (clk),
    .enable  (second_granted),
    .scan_en (scan_en),
    .gclk    (granted_clk)
  );

  always_ff @(posedge granted_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_odd   <= 1'b0;
      symbol_u     <= '0;
      symbol_flags <= '0;
    end else begin
      symbol_odd   <= current_odd;
      symbol_u     <= current_u;
      symbol_flags <= current_flags;
    end
  end

  assign read_word      = rd_data[returned_chan[1]];
  assign read_arrived   = |rd_valid;
  assign first_arrived  = read_arrived && !returned_second[1];
  assign second_arrived = read_arrived && returned_second[1];

  brx_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_arrived),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else begin
      first_word <= read_word;
    end
  end

  // -------------------------------------------------------------------------
  // Sample registers
  // -------------------------------------------------------------------------
  brx_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (second_arrived),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_load <= 1'b0;
    end else begin
      smp_load <= second_arrived;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_x0    <= '0;
      smp_x1    <= '0;
      smp_x2    <= '0;
      smp_u     <= '0;
      smp_flags <= '0;
    end else begin
      smp_u     <= symbol_u;
      smp_flags <= symbol_flags;
      if (symbol_odd) begin
        smp_x0 <= first_word[47:24];
        smp_x1 <= read_word[23:0];
        smp_x2 <= read_word[47:24];
      end else begin
        smp_x0 <= first_word[23:0];
        smp_x1 <= first_word[47:24];
        smp_x2 <= read_word[23:0];
      end
    end
  end

endmodule
