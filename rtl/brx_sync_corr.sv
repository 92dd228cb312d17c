// ---------------------------------------------------------------------------
// brx_sync_corr.sv : differential sync correlator and burst detector
// ---------------------------------------------------------------------------
module brx_sync_corr
  import brx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [7:0]                        thresh_gain,

  // Samples from the writer
  input  logic                              smp_valid,
  output logic                              smp_ready,
  input  logic [2:0]                        smp_chan,
  input  logic [INDEX_W-1:0]                smp_index,
  input  logic [SAMPLE_W-1:0]               smp_i,
  input  logic [SAMPLE_W-1:0]               smp_q,
  input  logic [CHANNELS-1:0]               chan_restart,

  // Ring reads
  output logic [CHANNELS-1:0]               rd_req,
  output logic [RING_ADDR_W-1:0]            rd_addr,
  input  logic [CHANNELS-1:0]               rd_gnt,
  input  logic [CHANNELS-1:0]               rd_valid,
  input  logic [CHANNELS-1:0][47:0]         rd_data,

  // Declared bursts
  output logic                              det_valid,
  output logic [2:0]                        det_chan,
  output logic [1:0]                        det_class,
  output logic [INDEX_W-1:0]                det_index,
  output logic [15:0]                       det_corr_i,
  output logic [15:0]                       det_corr_q
);

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int GROUPS    = 16 / CORR_TAPS;
  localparam int GROUP_W   = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SPACING   = (GROUPS > 2) ? GROUPS : 2;
  localparam int SPACING_W = $clog2(SPACING);
  localparam int PER_KIND  = CORR_TAPS / 4;
  localparam int HISTORY   = 56;
  localparam int ENTRY     = 11;
  localparam int TERM_W    = 12;
  localparam int ACC_W     = 15;
  localparam int POWER_W   = 30;
  localparam int THRESH_W  = 18;

  // Taps sorted by kind, four of each: the parity of D for S1 and for S2 is
  // odd-odd, odd-even, even-odd, even-even. Tap 0 never counts and fills the
  // last even-even place, so every slot of a group sees one kind only. Place
  // k holds its tap j in hex digit k: 1 3 8 12, 2 4 11 14, 5 6 7 15, 9 10 13 0.
  localparam logic [63:0] TAP_ORDER = 64'h0DA9_F765_EB42_C831;

  // Phase changes D(j) of S1 and S2 in units of pi/4, octal digit j
  localparam logic [47:0] S1_STEP = 48'o6763_5247_2043_1150;
  localparam logic [47:0] S2_STEP = 48'o5641_4267_3170_3250;

  // Sum of the negation flags of each partial sum over all its taps. A
  // negated term enters the tree inverted, and this count of carried ones
  // starts the accumulator instead.
  function automatic int flip_count(input int code, input bit odd, input bit quad);
    int         total;
    logic [2:0] turn;
    logic       flip;
    total = 0;
    for (int tap = 1; tap < 16; tap++) begin
      turn = (code == 1) ? S1_STEP[3 * tap +: 3] : S2_STEP[3 * tap +: 3];
      flip = quad ? (turn[2] ^ turn[1]) : turn[2];
      if (turn[0] == odd) begin
        total = total + int'(flip);
      end
    end
    return total;
  endfunction

  localparam int FLIPS_EVEN1_I = flip_count(1, 1'b0, 1'b0);
  localparam int FLIPS_EVEN1_Q = flip_count(1, 1'b0, 1'b1);
  localparam int FLIPS_ODD1_I  = flip_count(1, 1'b1, 1'b0);
  localparam int FLIPS_ODD1_Q  = flip_count(1, 1'b1, 1'b1);
  localparam int FLIPS_EVEN2_I = flip_count(2, 1'b0, 1'b0);
  localparam int FLIPS_EVEN2_Q = flip_count(2, 1'b0, 1'b1);
  localparam int FLIPS_ODD2_I  = flip_count(2, 1'b1, 1'b0);
  localparam int FLIPS_ODD2_Q  = flip_count(2, 1'b1, 1'b1);

  // Peak search after a crossing. A burst that follows a quiet stretch first
  // crosses on its leading symbols, where P is still small, so the search
  // runs over the sync and its pulse tails (20 symbols) to reach the real
  // peak.
  localparam int PEAK_SPAN = 80;

  // Last sample after the peak that a declared burst blanks. The burst's last
  // data symbol, 4N samples after the peak, leaves the tap history 64 samples
  // later, and that is the first sample that may cross again.
  localparam logic [INDEX_W-1:0] BLANK_M  = INDEX_W'(4 * M_SYMBOLS + 63);
  localparam logic [INDEX_W-1:0] BLANK_VD = INDEX_W'(4 * VD_SYMBOLS + 63);

  // -------------------------------------------------------------------------
  // Sample queue
  // -------------------------------------------------------------------------
  // Two samples wait here for x(n-4) (near) and x(n-64) (far). Reads are
  // presented in queue order and return in the same order.
  logic [1:0]                      queue_valid;
  logic [1:0]                      queue_unread;
  logic [1:0]                      queue_live;
  logic [1:0]                      queue_near_done;
  logic [1:0]                      queue_far_done;
  logic [1:0][2:0]                 queue_chan;
  logic [1:0][INDEX_W-1:0]         queue_index;
  logic [1:0][SAMPLE_W-1:0]        queue_i;
  logic [1:0][SAMPLE_W-1:0]        queue_q;
  logic [1:0][23:0]                queue_near;
  logic [1:0][23:0]                queue_far;
  logic                            queue_head;
  logic                            queue_tail;
  logic [1:0]                      queue_count;

  logic                            issue_ptr;
  logic                            issue_far;
  logic                            return_ptr;
  logic                            return_far;
  logic [SPACING_W-1:0]            spacing;

  logic                            accept;
  logic                            launch;
  logic                            granted;
  logic                            port_free;
  logic                            issue_ok;
  logic                            issue;
  logic                            returned;
  logic [47:0]                     return_word;
  logic [23:0]                     return_sample;
  logic [1:0]                      queue_count_next;
  logic                            return_odd;
  logic [RING_ADDR_W-1:0]          issue_word;

  assign accept           = smp_valid & smp_ready;
  assign launch           = queue_valid[queue_head] & queue_near_done[queue_head] &
                            queue_far_done[queue_head] & (spacing == '0);
  assign granted          = |(rd_req & rd_gnt);
  assign port_free        = (rd_req == '0) | granted;
  assign issue_ok         = queue_valid[issue_ptr] & queue_unread[issue_ptr];
  assign issue            = port_free & issue_ok;
  assign issue_word       = RING_ADDR_W'(queue_index[issue_ptr] >> 1) - (issue_far ? RING_ADDR_W'(32) : RING_ADDR_W'(2));
  assign returned         = |rd_valid;
  assign return_word      = rd_data[queue_chan[return_ptr]];
  assign return_odd       = |(queue_index[return_ptr] & INDEX_W'(1));
  assign return_sample    = return_odd ? return_word[47:24] : return_word[23:0];
  assign queue_count_next = queue_count + 2'(accept) - 2'(launch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid     <= '0;
      queue_unread    <= '0;
      queue_live      <= '0;
      queue_near_done <= '0;
      queue_far_done  <= '0;
      queue_head      <= 1'b0;
      queue_tail      <= 1'b0;
      queue_count     <= '0;
      smp_ready       <= 1'b0;
      issue_ptr       <= 1'b0;
      return_ptr      <= 1'b0;
      return_far      <= 1'b0;
      spacing         <= '0;
    end else begin
      queue_count <= queue_count_next;
      smp_ready   <= queue_count_next != 2'd2;

      // Samples of a restarted channel keep their place but decide nothing
      for (int slot = 0; slot < 2; slot++) begin
        queue_live[slot] <= queue_live[slot] & ~chan_restart[queue_chan[slot]];
      end

      // Fill
      if (accept) begin
        queue_valid[queue_tail]     <= 1'b1;
        queue_unread[queue_tail]    <= 1'b1;
        queue_live[queue_tail]      <= 1'b1;
        queue_near_done[queue_tail] <= 1'b0;
        queue_far_done[queue_tail]  <= 1'b0;
        queue_tail                  <= ~queue_tail;
      end

      // Read requests
      if (issue && issue_far) begin
        queue_unread[issue_ptr] <= 1'b0;
        issue_ptr               <= ~issue_ptr;
      end

      // Read returns
      if (returned) begin
        return_far <= ~return_far;
        if (return_far) begin
          queue_far_done[return_ptr] <= 1'b1;
          return_ptr                 <= ~return_ptr;
        end else begin
          queue_near_done[return_ptr] <= 1'b1;
        end
      end

      // Launch one sample every SPACING cycles
      if (launch) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= ~queue_head;
        spacing                 <= SPACING_W'(SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - SPACING_W'(1);
      end
    end
  end

  // Queue entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic                entry_clk;
    logic                near_clk;
    logic                far_clk;
    logic [2:0]          chan;
    logic [INDEX_W-1:0]  index;
    logic [SAMPLE_W-1:0] sample_i;
    logic [SAMPLE_W-1:0] sample_q;
    logic [23:0]         near;
    logic [23:0]         far;

    brx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (accept & (queue_tail == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    brx_clock_gate u_near_gate (
      .clk     (clk),
      .enable  (returned & ~return_far & (return_ptr == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (near_clk)
    );

    brx_clock_gate u_far_gate (
      .clk     (clk),
      .enable  (returned & return_far & (return_ptr == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (far_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        chan     <= '0;
        index    <= '0;
        sample_i <= '0;
        sample_q <= '0;
      end else begin
        chan     <= smp_chan;
        index    <= smp_index;
        sample_i <= smp_i;
        sample_q <= smp_q;
      end
    end

    always_ff @(posedge near_clk or negedge rst_n) begin
      if (!rst_n) begin
        near <= '0;
      end else begin
        near <= return_sample;
      end
    end

    always_ff @(posedge far_clk or negedge rst_n) begin
      if (!rst_n) begin
        far <= '0;
      end else begin
        far <= return_sample;
      end
    end

    assign queue_chan[slot]  = chan;
    assign queue_index[slot] = index;
    assign queue_i[slot]     = sample_i;
    assign queue_q[slot]     = sample_q;
    assign queue_near[slot]  = near;
    assign queue_far[slot]   = far;
  end

  // Read port
  logic request_clk;
  logic address_clk;

  brx_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (port_free),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  brx_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
    end else if (issue_ok) begin
      rd_req <= CHANNELS'(1) << queue_chan[issue_ptr];
    end else begin
      rd_req <= '0;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr   <= '0;
      issue_far <= 1'b0;
    end else begin
      rd_addr   <= issue_word;
      issue_far <= ~issue_far;
    end
  end

  // -------------------------------------------------------------------------
  // Launched sample
  // -------------------------------------------------------------------------
  // Held for SPACING cycles while the multipliers work through it. x(n-4)
  // goes straight to the factor registers.
  logic [SPACING-1:0]  step;
  logic                launch_live;
  logic [2:0]          launch_chan;
  logic [INDEX_W-1:0]  launch_index;
  logic signed [11:0]  new_i;
  logic signed [11:0]  new_q;
  logic signed [11:0]  far_i;
  logic signed [11:0]  far_q;
  logic signed [11:0]  head_i;
  logic signed [11:0]  head_q;
  logic [23:0]         head_near;
  logic [23:0]         head_far;
  logic signed [11:0]  head_near_i;
  logic signed [11:0]  head_near_q;

  assign head_i      = queue_i[queue_head];
  assign head_q      = queue_q[queue_head];
  assign head_near   = queue_near[queue_head];
  assign head_far    = queue_far[queue_head];
  assign head_near_i = head_near[11:0];
  assign head_near_q = head_near[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      launch_live <= 1'b0;
    end else begin
      step <= {step[SPACING-2:0], launch};
      if (launch) begin
        launch_live <= queue_live[queue_head] & ~chan_restart[queue_chan[queue_head]];
      end else begin
        launch_live <= launch_live & ~chan_restart[launch_chan];
      end
    end
  end

  logic launch_clk;

  brx_clock_gate u_launch_gate (
    .clk     (clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_chan  <= '0;
      launch_index <= '0;
      new_i        <= '0;
      new_q        <= '0;
      far_i        <= '0;
      far_q        <= '0;
    end else begin
      launch_chan  <= queue_chan[queue_head];
      launch_index <= queue_index[queue_head];
      new_i        <= head_i;
      new_q        <= head_q;
      far_i        <= head_far[11:0];
      far_q        <= head_far[23:12];
    end
  end

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------
  // d(n) and the powers of x(n) and x(n-64) need eight products, spread over
  // the SPACING cycles of one sample. Products are registered before they
  // are summed.
  logic                product_first;
  logic                product_live;
  logic [2:0]          product_chan;
  logic [INDEX_W-1:0]  product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_live  <= 1'b0;
    end else begin
      product_first <= step[0];
      if (step[0]) begin
        product_live <= launch_live & ~chan_restart[launch_chan];
      end else begin
        product_live <= product_live & ~chan_restart[product_chan];
      end
    end
  end

  logic product_tag_clk;

  brx_clock_gate u_product_tag_gate (
    .clk     (clk),
    .enable  (step[0]),
    .scan_en (scan_en),
    .gclk    (product_tag_clk)
  );

  always_ff @(posedge product_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_chan  <= '0;
      product_index <= '0;
    end else begin
      product_chan  <= launch_chan;
      product_index <= launch_index;
    end
  end

  logic                diff_valid;
  logic                power_valid;
  logic signed [24:0]  diff_i;
  logic signed [24:0]  diff_q;
  logic [23:0]         power_new;
  logic [23:0]         power_old;

  // Factors are registered for each step, so no select reaches a multiplier.
  if (SPACING == 2) begin : g_four_products
    logic signed [11:0] factor_0;
    logic signed [11:0] factor_1;
    logic signed [11:0] factor_2a;
    logic signed [11:0] factor_2b;
    logic signed [11:0] factor_3a;
    logic signed [11:0] factor_3b;
    logic signed [23:0] product_0;
    logic signed [23:0] product_1;
    logic signed [23:0] product_2;
    logic signed [23:0] product_3;
    logic               product_second;
    logic               factor_clk;
    logic               diff_clk;
    logic               power_pair_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_second <= 1'b0;
        product_0      <= '0;
        product_1      <= '0;
        product_2      <= '0;
        product_3      <= '0;
        diff_valid     <= 1'b0;
        power_valid    <= 1'b0;
      end else begin
        product_second <= step[1];
        product_0      <= 24'(new_i) * 24'(factor_0);
        product_1      <= 24'(new_q) * 24'(factor_1);
        product_2      <= 24'(factor_2a) * 24'(factor_2b);
        product_3      <= 24'(factor_3a) * 24'(factor_3b);

        diff_valid  <= product_first;
        power_valid <= product_second;
      end
    end

    brx_clock_gate u_factor_gate (
      .clk     (clk),
      .enable  (launch | step[0]),
      .scan_en (scan_en),
      .gclk    (factor_clk)
    );

    brx_clock_gate u_diff_gate (
      .clk     (clk),
      .enable  (product_first),
      .scan_en (scan_en),
      .gclk    (diff_clk)
    );

    brx_clock_gate u_power_pair_gate (
      .clk     (clk),
      .enable  (product_second),
      .scan_en (scan_en),
      .gclk    (power_pair_clk)
    );

    // d(n) first, then the powers
    always_ff @(posedge factor_clk or negedge rst_n) begin
      if (!rst_n) begin
        factor_0  <= '0;
        factor_1  <= '0;
        factor_2a <= '0;
        factor_2b <= '0;
        factor_3a <= '0;
        factor_3b <= '0;
      end else if (launch) begin
        factor_0  <= head_near_i;
        factor_1  <= head_near_q;
        factor_2a <= head_q;
        factor_2b <= head_near_i;
        factor_3a <= head_i;
        factor_3b <= head_near_q;
      end else begin
        factor_0  <= new_i;
        factor_1  <= new_q;
        factor_2a <= far_i;
        factor_2b <= far_i;
        factor_3a <= far_q;
        factor_3b <= far_q;
      end
    end

    always_ff @(posedge diff_clk or negedge rst_n) begin
      if (!rst_n) begin
        diff_i <= '0;
        diff_q <= '0;
      end else begin
        diff_i <= 25'(product_0) + 25'(product_1);
        diff_q <= 25'(product_2) - 25'(product_3);
      end
    end

    always_ff @(posedge power_pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_new <= '0;
        power_old <= '0;
      end else begin
        power_new <= 24'(product_0) + 24'(product_1);
        power_old <= 24'(product_2) + 24'(product_3);
      end
    end
  end else begin : g_two_products
    logic signed [11:0] factor_0a;
    logic signed [11:0] factor_0b;
    logic signed [11:0] factor_1a;
    logic signed [11:0] factor_1b;
    logic signed [23:0] product_0;
    logic signed [23:0] product_1;
    logic [3:1]         product_step;
    logic               factor_a_clk;
    logic               factor_b_clk;
    logic               diff_i_clk;
    logic               diff_q_clk;
    logic               power_new_clk;
    logic               power_old_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_step <= '0;
        product_0    <= '0;
        product_1    <= '0;
        diff_valid   <= 1'b0;
        power_valid  <= 1'b0;
      end else begin
        product_step <= step[3:1];
        product_0    <= 24'(factor_0a) * 24'(factor_0b);
        product_1    <= 24'(factor_1a) * 24'(factor_1b);

        diff_valid  <= product_step[1];
        power_valid <= product_step[3];
      end
    end

    // I I4 + Q Q4, Q I4 - I Q4, |x(n)|^2, |x(n-64)|^2
    brx_clock_gate u_factor_a_gate (
      .clk     (clk),
      .enable  (launch | step[0] | step[1] | step[2]),
      .scan_en (scan_en),
      .gclk    (factor_a_clk)
    );

    brx_clock_gate u_factor_b_gate (
      .clk     (clk),
      .enable  (launch | step[1] | step[2]),
      .scan_en (scan_en),
      .gclk    (factor_b_clk)
    );

    // A gate opens only on the steps in its enable, so the last branch is step[2].
    always_ff @(posedge factor_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        factor_0a <= '0;
        factor_1a <= '0;
      end else if (launch) begin
        factor_0a <= head_i;
        factor_1a <= head_q;
      end else if (step[0]) begin
        factor_0a <= new_q;
        factor_1a <= new_i;
      end else if (step[1]) begin
        factor_0a <= new_i;
        factor_1a <= new_q;
      end else begin
        factor_0a <= far_i;
        factor_1a <= far_q;
      end
    end

    always_ff @(posedge factor_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        factor_0b <= '0;
        factor_1b <= '0;
      end else if (launch) begin
        factor_0b <= head_near_i;
        factor_1b <= head_near_q;
      end else if (step[1]) begin
        factor_0b <= new_i;
        factor_1b <= new_q;
      end else begin
        factor_0b <= far_i;
        factor_1b <= far_q;
      end
    end

    // Sums
    brx_clock_gate u_diff_i_gate (
      .clk     (clk),
      .enable  (product_first),
      .scan_en (scan_en),
      .gclk    (diff_i_clk)
    );

    brx_clock_gate u_diff_q_gate (
      .clk     (clk),
      .enable  (product_step[1]),
      .scan_en (scan_en),
      .gclk    (diff_q_clk)
    );

    brx_clock_gate u_power_new_gate (
      .clk     (clk),
      .enable  (product_step[2]),
      .scan_en (scan_en),
      .gclk    (power_new_clk)
    );

    brx_clock_gate u_power_old_gate (
      .clk     (clk),
      .enable  (product_step[3]),
      .scan_en (scan_en),
      .gclk    (power_old_clk)
    );

    always_ff @(posedge diff_i_clk or negedge rst_n) begin
      if (!rst_n) begin
        diff_i <= '0;
      end else begin
        diff_i <= 25'(product_0) + 25'(product_1);
      end
    end

    always_ff @(posedge diff_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        diff_q <= '0;
      end else begin
        diff_q <= 25'(product_0) - 25'(product_1);
      end
    end

    always_ff @(posedge power_new_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_new <= '0;
      end else begin
        power_new <= 24'(product_0) + 24'(product_1);
      end
    end

    always_ff @(posedge power_old_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_old <= '0;
      end else begin
        power_old <= 24'(product_0) + 24'(product_1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Quantization
  // -------------------------------------------------------------------------
  logic [23:0] diff_i_size;
  logic [23:0] diff_q_size;
  logic [23:0] diff_size;
  logic [2:0]  exponent;

  assign diff_i_size = diff_i[24] ? 24'(-diff_i) : diff_i[23:0];
  assign diff_q_size = diff_q[24] ? 24'(-diff_q) : diff_q[23:0];
  assign diff_size   = diff_i_size | diff_q_size;

  // Leading one at b gives e = min(7, max(0, b - 14))
  always_comb begin
    exponent = 3'd0;
    for (int bit_pos = 15; bit_pos <= 21; bit_pos++) begin
      if ((diff_size >> bit_pos) != '0) begin
        exponent = 3'(bit_pos - 14);
      end
    end
  end

  // P and the fill count of the channel are read here, ahead of their
  // update. Samples are at least two cycles apart, so the channel's previous
  // sample has written them by now, and a restart in between kills this one.
  logic [CHANNELS-1:0][POWER_W-1:0] power;
  logic [CHANNELS-1:0][6:0]         fill;

  logic                coarse_live;
  logic [2:0]          coarse_chan;
  logic [INDEX_W-1:0]  coarse_index;
  logic signed [12:0]  coarse_i;
  logic signed [12:0]  coarse_q;
  logic [2:0]          coarse_exp;
  logic [POWER_W-1:0]  coarse_power;
  logic                coarse_full;
  logic                coarse_allowed;
  logic [6:0]          product_fill;

  assign product_fill = fill[product_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_live <= 1'b0;
    end else if (diff_valid) begin
      coarse_live <= product_live & ~chan_restart[product_chan];
    end else begin
      coarse_live <= coarse_live & ~chan_restart[coarse_chan];
    end
  end

  logic coarse_clk;

  brx_clock_gate u_coarse_gate (
    .clk     (clk),
    .enable  (diff_valid),
    .scan_en (scan_en),
    .gclk    (coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_chan    <= '0;
      coarse_index   <= '0;
      coarse_i       <= '0;
      coarse_q       <= '0;
      coarse_exp     <= '0;
      coarse_power   <= '0;
      coarse_full    <= 1'b0;
      coarse_allowed <= 1'b0;
    end else begin
      coarse_chan    <= product_chan;
      coarse_index   <= product_index;
      coarse_i       <= diff_i[24] ? -13'(diff_i_size >> 12) : 13'(diff_i_size >> 12);
      coarse_q       <= diff_q[24] ? -13'(diff_q_size >> 12) : 13'(diff_q_size >> 12);
      coarse_exp     <= exponent;
      coarse_power   <= power[product_chan];
      coarse_full    <= product_fill[6];
      coarse_allowed <= product_fill >= 7'd63;
    end
  end

  logic signed [12:0] shifted_i;
  logic signed [12:0] shifted_q;
  logic [3:0]         fine_i;
  logic [3:0]         fine_q;

  // Both shifts round towards zero, so that small negative products of noise
  // become 0 rather than -1.
  logic [12:0] coarse_i_size;
  logic [12:0] coarse_q_size;

  assign coarse_i_size = coarse_i[12] ? -coarse_i : coarse_i;
  assign coarse_q_size = coarse_q[12] ? -coarse_q : coarse_q;
  assign shifted_i     = coarse_i[12] ? -$signed(coarse_i_size >> coarse_exp) : $signed(coarse_i_size >> coarse_exp);
  assign shifted_q     = coarse_q[12] ? -$signed(coarse_q_size >> coarse_exp) : $signed(coarse_q_size >> coarse_exp);
  assign fine_i    = (shifted_i > 13'sd7)  ? 4'h7 :
                     (shifted_i < -13'sd8) ? 4'h8 :
                                             shifted_i[3:0];
  assign fine_q    = (shifted_q > 13'sd7)  ? 4'h7 :
                     (shifted_q < -13'sd8) ? 4'h8 :
                                             shifted_q[3:0];

  // -------------------------------------------------------------------------
  // Power and fill count
  // -------------------------------------------------------------------------
  // P only subtracts |x(n-64)|^2 once 64 samples have entered it, and only
  // the 64th sample or later may declare, so no stale ring word is used.
  logic                             coarse_kept;
  logic [POWER_W-1:0]               power_next;

  assign coarse_kept = coarse_live & ~chan_restart[coarse_chan];
  assign power_next  = coarse_power + POWER_W'(power_new) - (coarse_full ? POWER_W'(power_old) : '0);

  logic                             corr_fresh;
  logic                             corr_live;
  logic                             corr_allowed;
  logic [2:0]                       corr_chan;
  logic [INDEX_W-1:0]               corr_index;
  logic [ENTRY-1:0]                 corr_entry;
  logic [POWER_W-1:0]               corr_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill       <= '0;
      corr_fresh <= 1'b0;
      corr_live  <= 1'b0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (chan_restart[chan]) begin
          fill[chan] <= '0;
        end else if (power_valid && coarse_kept && coarse_chan == 3'(chan) && !coarse_full) begin
          fill[chan] <= fill[chan] + 7'd1;
        end
      end

      corr_fresh <= power_valid;
      if (power_valid) begin
        corr_live <= coarse_kept;
      end else begin
        corr_live <= corr_live & ~chan_restart[corr_chan];
      end
    end
  end

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_power
    logic               power_clk;
    logic [POWER_W-1:0] sum;

    brx_clock_gate u_power_gate (
      .clk     (clk),
      .enable  (chan_restart[chan] | (power_valid & coarse_kept & (coarse_chan == 3'(chan)))),
      .scan_en (scan_en),
      .gclk    (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (chan_restart[chan]) begin
        sum <= '0;
      end else begin
        sum <= power_next;
      end
    end

    assign power[chan] = sum;
  end

  logic corr_clk;

  brx_clock_gate u_corr_gate (
    .clk     (clk),
    .enable  (power_valid),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_allowed <= 1'b0;
      corr_chan    <= '0;
      corr_index   <= '0;
      corr_entry   <= '0;
      corr_power   <= '0;
    end else begin
      corr_allowed <= coarse_allowed;
      corr_chan    <= coarse_chan;
      corr_index   <= coarse_index;
      corr_entry   <= {fine_i, fine_q, coarse_exp};
      corr_power   <= power_next;
    end
  end

  // -------------------------------------------------------------------------
  // Threshold
  // -------------------------------------------------------------------------
  // G P >> 20 in two cycles: both gain nibbles times P, then their sum
  logic [33:0]         thresh_low;
  logic [33:0]         thresh_high;
  logic                thresh_second;
  logic [THRESH_W-1:0] corr_thresh;
  logic                thresh_part_clk;
  logic                thresh_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_second <= 1'b0;
    end else begin
      thresh_second <= corr_fresh;
    end
  end

  brx_clock_gate u_thresh_part_gate (
    .clk     (clk),
    .enable  (corr_fresh),
    .scan_en (scan_en),
    .gclk    (thresh_part_clk)
  );

  brx_clock_gate u_thresh_gate (
    .clk     (clk),
    .enable  (thresh_second),
    .scan_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_part_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_low  <= '0;
      thresh_high <= '0;
    end else begin
      thresh_low  <= 34'(thresh_gain[3:0]) * 34'(corr_power);
      thresh_high <= 34'(thresh_gain[7:4]) * 34'(corr_power);
    end
  end

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_thresh <= '0;
    end else begin
      corr_thresh <= THRESH_W'(({thresh_high, 4'h0} + 38'(thresh_low)) >> 20);
    end
  end

  // -------------------------------------------------------------------------
  // Tap history
  // -------------------------------------------------------------------------
  // Each channel keeps d(n-56) to d(n-1) in one line, so the taps of the
  // current phase sit at every fourth place. Taps h(1) to h(14) are read
  // from the line, h(15) is the new entry and h(0) is never used.
  logic [HISTORY-1:0][ENTRY-1:0] history [CHANNELS];
  logic                          corr_reading;
  logic [GROUP_W-1:0]            corr_group;
  logic                          corr_last;
  logic [CHANNELS-1:0]           history_push;
  logic [CHANNELS-1:0]           history_clk;

  assign corr_last = corr_group == GROUP_W'(GROUPS - 1);

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_history
    logic [HISTORY-1:0][ENTRY-1:0] line;

    assign history_push[chan] = corr_reading & corr_last & (corr_chan == 3'(chan));

    brx_clock_gate u_gate (
      .clk     (clk),
      .enable  (history_push[chan]),
      .scan_en (scan_en),
      .gclk    (history_clk[chan])
    );

    always_ff @(posedge history_clk[chan] or negedge rst_n) begin
      if (!rst_n) begin
        line <= '0;
      end else begin
        line <= {line[HISTORY-2:0], corr_entry};
      end
    end

    assign history[chan] = line;
  end

  // -------------------------------------------------------------------------
  // Tap read
  // -------------------------------------------------------------------------
  logic [CORR_TAPS-1:0][ENTRY-1:0] tap_next;
  logic [CORR_TAPS-1:0][1:0]       turn1_next;
  logic [CORR_TAPS-1:0][1:0]       turn2_next;

  for (genvar slot = 0; slot < CORR_TAPS; slot++) begin : g_tap
    logic [GROUPS-1:0][ENTRY-1:0] source;
    logic [GROUPS-1:0][1:0]       source_turn1;
    logic [GROUPS-1:0][1:0]       source_turn2;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int PLACE = (slot / PER_KIND) * 4 + group * PER_KIND + slot % PER_KIND;
      localparam int TAP   = int'(TAP_ORDER[4 * PLACE +: 4]);

      assign source_turn1[group] = S1_STEP[3 * TAP + 1 +: 2];
      assign source_turn2[group] = S2_STEP[3 * TAP + 1 +: 2];
      if (TAP == 15) begin : g_new
        assign source[group] = corr_entry;
      end else if (TAP == 0) begin : g_unused
        assign source[group] = '0;
      end else begin : g_line
        assign source[group] = history[corr_chan][59 - 4 * TAP];
      end
    end

    if (GROUPS == 1) begin : g_single
      assign tap_next[slot]   = source[0];
      assign turn1_next[slot] = source_turn1[0];
      assign turn2_next[slot] = source_turn2[0];
    end else begin : g_select
      assign tap_next[slot]   = source[corr_group];
      assign turn1_next[slot] = source_turn1[corr_group];
      assign turn2_next[slot] = source_turn2[corr_group];
    end
  end

  logic                            tap_valid;
  logic                            tap_first;
  logic                            tap_last;
  logic [CORR_TAPS-1:0][ENTRY-1:0] tap;
  logic [CORR_TAPS-1:0][1:0]       tap_turn1;
  logic [CORR_TAPS-1:0][1:0]       tap_turn2;
  logic                            tap_live;
  logic                            tap_allowed;
  logic [2:0]                      tap_chan;
  logic [INDEX_W-1:0]              tap_index;
  logic                            tap_clk;
  logic                            tap_tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_reading <= 1'b0;
      corr_group   <= '0;
      tap_valid    <= 1'b0;
      tap_first    <= 1'b0;
      tap_last     <= 1'b0;
      tap_live     <= 1'b0;
    end else begin
      if (power_valid) begin
        corr_reading <= 1'b1;
        corr_group   <= '0;
      end else if (corr_reading) begin
        corr_reading <= ~corr_last;
        corr_group   <= corr_group + GROUP_W'(1);
      end

      tap_valid <= corr_reading;
      tap_first <= corr_group == '0;
      tap_last  <= corr_last;

      if (corr_reading && corr_last) begin
        tap_live <= corr_live & ~chan_restart[corr_chan];
      end else begin
        tap_live <= tap_live & ~chan_restart[tap_chan];
      end
    end
  end

  brx_clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (corr_reading),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  brx_clock_gate u_tap_tag_gate (
    .clk     (clk),
    .enable  (corr_reading & corr_last),
    .scan_en (scan_en),
    .gclk    (tap_tag_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap       <= '0;
      tap_turn1 <= '0;
      tap_turn2 <= '0;
    end else begin
      tap       <= tap_next;
      tap_turn1 <= turn1_next;
      tap_turn2 <= turn2_next;
    end
  end

  always_ff @(posedge tap_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_allowed <= 1'b0;
      tap_chan    <= '0;
      tap_index   <= '0;
    end else begin
      tap_allowed <= corr_allowed;
      tap_chan    <= corr_chan;
      tap_index   <= corr_index;
    end
  end

  // -------------------------------------------------------------------------
  // Accumulation
  // -------------------------------------------------------------------------
  // Slot kinds: 0 odd for both, 1 odd for S1 only, 2 odd for S2 only,
  // 3 even for both. A turn by k quarter turns gives (a, b), (b, -a),
  // (-a, -b), (-b, a), with each negation taken as an inversion.
  logic [CORR_TAPS-1:0][TERM_W-1:0] turned1_i;
  logic [CORR_TAPS-1:0][TERM_W-1:0] turned1_q;
  logic [CORR_TAPS-1:0][TERM_W-1:0] turned2_i;
  logic [CORR_TAPS-1:0][TERM_W-1:0] turned2_q;

  for (genvar slot = 0; slot < CORR_TAPS; slot++) begin : g_term
    logic signed [TERM_W-1:0] part_i;
    logic signed [TERM_W-1:0] part_q;

    assign part_i          = TERM_W'($signed(tap[slot][10:7])) <<< tap[slot][2:0];
    assign part_q          = TERM_W'($signed(tap[slot][6:3])) <<< tap[slot][2:0];
    assign turned1_i[slot] = (tap_turn1[slot][0] ? part_q : part_i) ^ {TERM_W{tap_turn1[slot][1]}};
    assign turned1_q[slot] = (tap_turn1[slot][0] ? part_i : part_q) ^ {TERM_W{tap_turn1[slot][1] ^ tap_turn1[slot][0]}};
    assign turned2_i[slot] = (tap_turn2[slot][0] ? part_q : part_i) ^ {TERM_W{tap_turn2[slot][1]}};
    assign turned2_q[slot] = (tap_turn2[slot][0] ? part_i : part_q) ^ {TERM_W{tap_turn2[slot][1] ^ tap_turn2[slot][0]}};
  end

  logic signed [ACC_W-1:0] sum_even1_i;
  logic signed [ACC_W-1:0] sum_even1_q;
  logic signed [ACC_W-1:0] sum_odd1_i;
  logic signed [ACC_W-1:0] sum_odd1_q;
  logic signed [ACC_W-1:0] sum_even2_i;
  logic signed [ACC_W-1:0] sum_even2_q;
  logic signed [ACC_W-1:0] sum_odd2_i;
  logic signed [ACC_W-1:0] sum_odd2_q;

  always_comb begin
    sum_even1_i = '0;
    sum_even1_q = '0;
    sum_odd1_i  = '0;
    sum_odd1_q  = '0;
    sum_even2_i = '0;
    sum_even2_q = '0;
    sum_odd2_i  = '0;
    sum_odd2_q  = '0;
    for (int slot = 0; slot < CORR_TAPS; slot++) begin
      if (slot / PER_KIND <= 1) begin
        sum_odd1_i = sum_odd1_i + ACC_W'($signed(turned1_i[slot]));
        sum_odd1_q = sum_odd1_q + ACC_W'($signed(turned1_q[slot]));
      end else begin
        sum_even1_i = sum_even1_i + ACC_W'($signed(turned1_i[slot]));
        sum_even1_q = sum_even1_q + ACC_W'($signed(turned1_q[slot]));
      end
      if (slot / PER_KIND == 0 || slot / PER_KIND == 2) begin
        sum_odd2_i = sum_odd2_i + ACC_W'($signed(turned2_i[slot]));
        sum_odd2_q = sum_odd2_q + ACC_W'($signed(turned2_q[slot]));
      end else begin
        sum_even2_i = sum_even2_i + ACC_W'($signed(turned2_i[slot]));
        sum_even2_q = sum_even2_q + ACC_W'($signed(turned2_q[slot]));
      end
    end
  end

  logic                    acc_done;
  logic signed [ACC_W-1:0] acc_even1_i;
  logic signed [ACC_W-1:0] acc_even1_q;
  logic signed [ACC_W-1:0] acc_odd1_i;
  logic signed [ACC_W-1:0] acc_odd1_q;
  logic signed [ACC_W-1:0] acc_even2_i;
  logic signed [ACC_W-1:0] acc_even2_q;
  logic signed [ACC_W-1:0] acc_odd2_i;
  logic signed [ACC_W-1:0] acc_odd2_q;
  logic                    acc_live;
  logic                    acc_allowed;
  logic [2:0]              acc_chan;
  logic [INDEX_W-1:0]      acc_index;
  logic                    acc_clk;
  logic                    acc_tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_live <= 1'b0;
    end else begin
      acc_done <= tap_valid & tap_last;
      if (tap_valid && tap_last) begin
        acc_live <= tap_live & ~chan_restart[tap_chan];
      end else begin
        acc_live <= acc_live & ~chan_restart[acc_chan];
      end
    end
  end

  brx_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (tap_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  brx_clock_gate u_acc_tag_gate (
    .clk     (clk),
    .enable  (tap_valid & tap_last),
    .scan_en (scan_en),
    .gclk    (acc_tag_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_even1_i <= '0;
      acc_even1_q <= '0;
      acc_odd1_i  <= '0;
      acc_odd1_q  <= '0;
      acc_even2_i <= '0;
      acc_even2_q <= '0;
      acc_odd2_i  <= '0;
      acc_odd2_q  <= '0;
    end else begin
      acc_even1_i <= (tap_first ? ACC_W'(FLIPS_EVEN1_I) : acc_even1_i) + sum_even1_i;
      acc_even1_q <= (tap_first ? ACC_W'(FLIPS_EVEN1_Q) : acc_even1_q) + sum_even1_q;
      acc_odd1_i  <= (tap_first ? ACC_W'(FLIPS_ODD1_I) : acc_odd1_i)  + sum_odd1_i;
      acc_odd1_q  <= (tap_first ? ACC_W'(FLIPS_ODD1_Q) : acc_odd1_q)  + sum_odd1_q;
      acc_even2_i <= (tap_first ? ACC_W'(FLIPS_EVEN2_I) : acc_even2_i) + sum_even2_i;
      acc_even2_q <= (tap_first ? ACC_W'(FLIPS_EVEN2_Q) : acc_even2_q) + sum_even2_q;
      acc_odd2_i  <= (tap_first ? ACC_W'(FLIPS_ODD2_I) : acc_odd2_i)  + sum_odd2_i;
      acc_odd2_q  <= (tap_first ? ACC_W'(FLIPS_ODD2_Q) : acc_odd2_q)  + sum_odd2_q;
    end
  end

  always_ff @(posedge acc_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_allowed <= 1'b0;
      acc_chan    <= '0;
      acc_index   <= '0;
    end else begin
      acc_allowed <= tap_allowed;
      acc_chan    <= tap_chan;
      acc_index   <= tap_index;
    end
  end

  // -------------------------------------------------------------------------
  // Odd taps and correlation values
  // -------------------------------------------------------------------------
  // The odd sum turns by -pi/4 as (X + Y, Y - X) 181/256, rounded down.
  // 181 = 128 + 32 + 16 + 4 + 1, and all rows are added in one tree.
  function automatic logic signed [15:0] combine(input logic signed [ACC_W-1:0] even,
                                                 input logic signed [ACC_W-1:0] odd_x,
                                                 input logic signed [ACC_W-1:0] odd_y,
                                                 input logic                    turn_back);
    logic signed [ACC_W+8:0] part_x;
    logic signed [ACC_W+8:0] part_y;
    logic signed [ACC_W+8:0] total;
    part_x = (ACC_W+9)'(odd_x);
    part_y = (ACC_W+9)'(odd_y);
    if (turn_back) begin
      total = ((ACC_W+9)'(even) <<< 8) +
              (part_y <<< 7) + (part_y <<< 5) + (part_y <<< 4) + (part_y <<< 2) + part_y -
              (part_x <<< 7) - (part_x <<< 5) - (part_x <<< 4) - (part_x <<< 2) - part_x;
    end else begin
      total = ((ACC_W+9)'(even) <<< 8) +
              (part_y <<< 7) + (part_y <<< 5) + (part_y <<< 4) + (part_y <<< 2) + part_y +
              (part_x <<< 7) + (part_x <<< 5) + (part_x <<< 4) + (part_x <<< 2) + part_x;
    end
    combine = 16'(total >>> 8);
  endfunction

  logic                val_live;
  logic                val_allowed;
  logic [2:0]          val_chan;
  logic [INDEX_W-1:0]  val_index;
  logic [THRESH_W-1:0] val_thresh;
  logic signed [15:0]  val1_i;
  logic signed [15:0]  val1_q;
  logic signed [15:0]  val2_i;
  logic signed [15:0]  val2_q;
  logic                val_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      val_live <= 1'b0;
    end else begin
      val_live <= acc_done & acc_live & ~chan_restart[acc_chan];
    end
  end

  brx_clock_gate u_val_gate (
    .clk     (clk),
    .enable  (acc_done),
    .scan_en (scan_en),
    .gclk    (val_clk)
  );

  always_ff @(posedge val_clk or negedge rst_n) begin
    if (!rst_n) begin
      val_allowed <= 1'b0;
      val_chan    <= '0;
      val_index   <= '0;
      val_thresh  <= '0;
      val1_i      <= '0;
      val1_q      <= '0;
      val2_i      <= '0;
      val2_q      <= '0;
    end else begin
      val_allowed <= acc_allowed;
      val_chan    <= acc_chan;
      val_index   <= acc_index;
      val_thresh  <= corr_thresh;
      val1_i      <= combine(acc_even1_i, acc_odd1_i, acc_odd1_q, 1'b0);
      val1_q      <= combine(acc_even1_q, acc_odd1_i, acc_odd1_q, 1'b1);
      val2_i      <= combine(acc_even2_i, acc_odd2_i, acc_odd2_q, 1'b0);
      val2_q      <= combine(acc_even2_q, acc_odd2_i, acc_odd2_q, 1'b1);
    end
  end

  // -------------------------------------------------------------------------
  // Magnitudes
  // -------------------------------------------------------------------------
  logic                size_live;
  logic                size_allowed;
  logic [2:0]          size_chan;
  logic [INDEX_W-1:0]  size_index;
  logic [THRESH_W-1:0] size_thresh;
  logic [15:0]         size1_i;
  logic [15:0]         size1_q;
  logic [15:0]         size2_i;
  logic [15:0]         size2_q;
  logic signed [15:0]  size_val1_i;
  logic signed [15:0]  size_val1_q;
  logic signed [15:0]  size_val2_i;
  logic signed [15:0]  size_val2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_live    <= 1'b0;
      size_allowed <= 1'b0;
      size_chan    <= '0;
      size_index   <= '0;
      size_thresh  <= '0;
      size1_i      <= '0;
      size1_q      <= '0;
      size2_i      <= '0;
      size2_q      <= '0;
      size_val1_i  <= '0;
      size_val1_q  <= '0;
      size_val2_i  <= '0;
      size_val2_q  <= '0;
    end else begin
      size_live    <= val_live & ~chan_restart[val_chan];
      size_allowed <= val_allowed;
      size_chan    <= val_chan;
      size_index   <= val_index;
      size_thresh  <= val_thresh;
      size1_i      <= val1_i[15] ? 16'(-val1_i) : val1_i;
      size1_q      <= val1_q[15] ? 16'(-val1_q) : val1_q;
      size2_i      <= val2_i[15] ? 16'(-val2_i) : val2_i;
      size2_q      <= val2_q[15] ? 16'(-val2_q) : val2_q;
      size_val1_i  <= val1_i;
      size_val1_q  <= val1_q;
      size_val2_i  <= val2_i;
      size_val2_q  <= val2_q;
    end
  end

  // max + 3/8 min as (8 max + 2 min + min) >> 3
  function automatic logic [15:0] magnitude(input logic [15:0] part_a, input logic [15:0] part_b);
    logic [15:0] major;
    logic [15:0] minor;
    logic [18:0] total;
    major     = (part_a >= part_b) ? part_a : part_b;
    minor     = (part_a >= part_b) ? part_b : part_a;
    total     = {major, 3'b000} + {2'b00, minor, 1'b0} + 19'(minor);
    magnitude = 16'(total >> 3);
  endfunction

  logic                mag_live;
  logic                mag_allowed;
  logic [2:0]          mag_chan;
  logic [INDEX_W-1:0]  mag_index;
  logic [THRESH_W-1:0] mag_thresh;
  logic [15:0]         mag1;
  logic [15:0]         mag2;
  logic signed [15:0]  mag_val1_i;
  logic signed [15:0]  mag_val1_q;
  logic signed [15:0]  mag_val2_i;
  logic signed [15:0]  mag_val2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_live    <= 1'b0;
      mag_allowed <= 1'b0;
      mag_chan    <= '0;
      mag_index   <= '0;
      mag_thresh  <= '0;
      mag1        <= '0;
      mag2        <= '0;
      mag_val1_i  <= '0;
      mag_val1_q  <= '0;
      mag_val2_i  <= '0;
      mag_val2_q  <= '0;
    end else begin
      mag_live    <= size_live & ~chan_restart[size_chan];
      mag_allowed <= size_allowed;
      mag_chan    <= size_chan;
      mag_index   <= size_index;
      mag_thresh  <= size_thresh;
      mag1        <= magnitude(size1_i, size1_q);
      mag2        <= magnitude(size2_i, size2_q);
      mag_val1_i  <= size_val1_i;
      mag_val1_q  <= size_val1_q;
      mag_val2_i  <= size_val2_i;
      mag_val2_q  <= size_val2_q;
    end
  end

  // -------------------------------------------------------------------------
  // Threshold and peak comparisons
  // -------------------------------------------------------------------------
  // Samples of one channel are at least two cycles apart here, so the state
  // read in this stage never misses an update from the stage below.
  logic [CHANNELS-1:0]              search;
  logic [CHANNELS-1:0][6:0]         search_left;
  logic [CHANNELS-1:0]              blank;
  logic [CHANNELS-1:0][15:0]        peak_mag;
  logic [CHANNELS-1:0][INDEX_W-1:0] peak_index;
  logic [CHANNELS-1:0][15:0]        peak_i;
  logic [CHANNELS-1:0][15:0]        peak_q;
  logic [CHANNELS-1:0][1:0]         peak_class;

  logic [INDEX_W-1:0] since_peak;
  logic [INDEX_W-1:0] blank_span;

  assign since_peak = mag_index - peak_index[mag_chan];
  assign blank_span = (peak_class[mag_chan] == CLASS_VD_S2) ? BLANK_VD : BLANK_M;

  logic               cmp_live;
  logic [2:0]         cmp_chan;
  logic [INDEX_W-1:0] cmp_index;
  logic               cmp_cross;
  logic               cmp_second;
  logic               cmp_better;
  logic               cmp_blanked;
  logic               cmp_blank_over;
  logic               cmp_search;
  logic               cmp_search_end;
  logic [15:0]        cmp_mag1;
  logic [15:0]        cmp_mag2;
  logic signed [15:0] cmp_val1_i;
  logic signed [15:0] cmp_val1_q;
  logic signed [15:0] cmp_val2_i;
  logic signed [15:0] cmp_val2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_live       <= 1'b0;
      cmp_chan       <= '0;
      cmp_index      <= '0;
      cmp_cross      <= 1'b0;
      cmp_second     <= 1'b0;
      cmp_better     <= 1'b0;
      cmp_blanked    <= 1'b0;
      cmp_blank_over <= 1'b0;
      cmp_search     <= 1'b0;
      cmp_search_end <= 1'b0;
      cmp_mag1       <= '0;
      cmp_mag2       <= '0;
      cmp_val1_i     <= '0;
      cmp_val1_q     <= '0;
      cmp_val2_i     <= '0;
      cmp_val2_q     <= '0;
    end else begin
      cmp_live       <= mag_live & ~chan_restart[mag_chan];
      cmp_chan       <= mag_chan;
      cmp_index      <= mag_index;
      cmp_cross      <= mag_allowed & ((18'(mag1) > mag_thresh) | (18'(mag2) > mag_thresh));
      cmp_second     <= mag2 > mag1;
      cmp_better     <= (mag1 > peak_mag[mag_chan]) | (mag2 > peak_mag[mag_chan]);
      cmp_blanked    <= blank[mag_chan] & (since_peak <= blank_span);
      cmp_blank_over <= blank[mag_chan] & (since_peak > blank_span);
      cmp_search     <= search[mag_chan];
      cmp_search_end <= search_left[mag_chan] == 7'd1;
      cmp_mag1       <= mag1;
      cmp_mag2       <= mag2;
      cmp_val1_i     <= mag_val1_i;
      cmp_val1_q     <= mag_val1_q;
      cmp_val2_i     <= mag_val2_i;
      cmp_val2_q     <= mag_val2_q;
    end
  end

  // -------------------------------------------------------------------------
  // Peak search and declaration
  // -------------------------------------------------------------------------
  logic               this_live;
  logic [15:0]        this_mag;
  logic signed [15:0] this_i;
  logic signed [15:0] this_q;
  logic [1:0]         this_class;

  assign this_live  = cmp_live & ~chan_restart[cmp_chan];
  assign this_mag   = cmp_second ? cmp_mag2 : cmp_mag1;
  assign this_i     = cmp_second ? cmp_val2_i : cmp_val1_i;
  assign this_q     = cmp_second ? cmp_val2_q : cmp_val1_q;
  assign this_class = cmp_second ? (cmp_val2_i[15] ? CLASS_M_S2STAR : CLASS_VD_S2) :
                                   (cmp_val1_i[15] ? CLASS_M_S1STAR : CLASS_M_S1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search      <= '0;
      search_left <= '0;
      blank       <= '0;
      det_valid   <= 1'b0;
    end else begin
      det_valid <= 1'b0;

      if (this_live) begin
        if (cmp_search) begin
          search_left[cmp_chan] <= search_left[cmp_chan] - 7'd1;
          if (cmp_search_end) begin
            search[cmp_chan] <= 1'b0;
            blank[cmp_chan]  <= 1'b1;
            det_valid        <= 1'b1;
          end
        end else begin
          if (cmp_blank_over) begin
            blank[cmp_chan] <= 1'b0;
          end
          if (cmp_cross && !cmp_blanked) begin
            search[cmp_chan]      <= 1'b1;
            search_left[cmp_chan] <= 7'(PEAK_SPAN);
          end
        end
      end

      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (chan_restart[chan]) begin
          search[chan] <= 1'b0;
          blank[chan]  <= 1'b0;
        end
      end
    end
  end

  // Peak per channel
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_peak
    logic               peak_clk;
    logic [15:0]        mag;
    logic [INDEX_W-1:0] index;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic [1:0]         burst_class;

    brx_clock_gate u_peak_gate (
      .clk     (clk),
      .enable  (this_live & (cmp_chan == 3'(chan)) & (cmp_search ? cmp_better : cmp_cross & ~cmp_blanked)),
      .scan_en (scan_en),
      .gclk    (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        mag         <= '0;
        index       <= '0;
        value_i     <= '0;
        value_q     <= '0;
        burst_class <= '0;
      end else begin
        mag         <= this_mag;
        index       <= cmp_index;
        value_i     <= this_i;
        value_q     <= this_q;
        burst_class <= this_class;
      end
    end

    assign peak_mag[chan]   = mag;
    assign peak_index[chan] = index;
    assign peak_i[chan]     = value_i;
    assign peak_q[chan]     = value_q;
    assign peak_class[chan] = burst_class;
  end

  // Declaration
  logic det_clk;

  brx_clock_gate u_det_gate (
    .clk     (clk),
    .enable  (this_live & cmp_search & cmp_search_end),
    .scan_en (scan_en),
    .gclk    (det_clk)
  );

  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_chan   <= '0;
      det_class  <= '0;
      det_index  <= '0;
      det_corr_i <= '0;
      det_corr_q <= '0;
    end else begin
      det_chan   <= cmp_chan;
      det_class  <= cmp_better ? this_class : peak_class[cmp_chan];
      det_index  <= cmp_better ? cmp_index  : peak_index[cmp_chan];
      det_corr_i <= cmp_better ? this_i     : peak_i[cmp_chan];
      det_corr_q <= cmp_better ? this_q     : peak_q[cmp_chan];
    end
  end

endmodule
