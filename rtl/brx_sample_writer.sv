// ---------------------------------------------------------------------------
// brx_sample_writer.sv : I/Q pairing, gain and ring writes
// ---------------------------------------------------------------------------
module brx_sample_writer
  import brx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Working configuration and lane state
  input  logic [CHANNELS-1:0]               chan_enable,
  input  logic [LANES-1:0]                  lane_enable,
  input  logic [LANES-1:0]                  lane_open,
  input  logic [CHANNELS-1:0][7:0]          gain,
  input  logic                              slot_marker,

  // Aligned lane entries
  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [1:0]                        in_lane,
  input  logic [ENTRY_W-1:0]                in_entry,

  // Ring writes
  output logic [CHANNELS-1:0]               wr_en,
  output logic [9:0]                        wr_addr,
  output logic [23:0]                       wr_data,

  // Samples to the correlator
  output logic                              smp_valid,
  input  logic                              smp_ready,
  output logic [2:0]                        smp_chan,
  output logic [INDEX_W-1:0]                smp_index,
  output logic [SAMPLE_W-1:0]               smp_i,
  output logic [SAMPLE_W-1:0]               smp_q,

  // Channel state
  output logic [CHANNELS-1:0]               chan_restart,
  output logic [CHANNELS-1:0]               chan_cancel,
  output logic [CHANNELS-1:0][INDEX_W-1:0]  write_index,
  output logic [CHANNELS-1:0][INDEX_W-1:0]  slot_index,
  output logic [CHANNELS-1:0][7:0]          slot_count,
  output logic [LANES-1:0]                  ev_gap
);

  // -------------------------------------------------------------------------
  // Pipeline advance
  // -------------------------------------------------------------------------
  // Every stage holds while an offered sample waits for the correlator.
  logic advance;

  assign advance = ~smp_valid | smp_ready;

  // -------------------------------------------------------------------------
  // Input buffer
  // -------------------------------------------------------------------------
  // Two entries keep in_ready a register, so smp_ready never reaches the
  // aligner's drain logic in the same cycle.
  logic [1:0][ENTRY_W+1:0] buffer;
  logic                    buffer_wr_ptr;
  logic                    buffer_rd_ptr;
  logic [1:0]              buffer_count;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [1:0]              buffer_count_next;
  logic [ENTRY_W+1:0]      head;
  logic [1:0]              head_lane;
  logic [ENTRY_W-1:0]      head_entry;

  assign buffer_push       = in_valid & in_ready;
  assign buffer_pop        = advance & (buffer_count != 2'd0);
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);
  assign head              = buffer[buffer_rd_ptr];
  assign head_lane         = head[ENTRY_W+1:ENTRY_W];
  assign head_entry        = head[ENTRY_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wr_ptr <= 1'b0;
      buffer_rd_ptr <= 1'b0;
      buffer_count  <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_wr_ptr <= ~buffer_wr_ptr;
      end
      if (buffer_pop) begin
        buffer_rd_ptr <= ~buffer_rd_ptr;
      end
      buffer_count <= buffer_count_next;
      in_ready     <= buffer_count_next != 2'd2;
    end
  end

  // Buffer entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic               entry_load;
    logic               entry_clk;
    logic [ENTRY_W+1:0] stored;

    assign entry_load = buffer_push & (buffer_wr_ptr == 1'(slot));

    brx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {in_lane, in_entry};
      end
    end

    assign buffer[slot] = stored;
  end

  // -------------------------------------------------------------------------
  // Channel conditions
  // -------------------------------------------------------------------------
  logic [CHANNELS-1:0] chan_live;
  logic [CHANNELS-1:0] chan_live_last;
  logic [CHANNELS-1:0] chan_stopped;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_live
    assign chan_live[chan] = chan_enable[chan] & lane_enable[chan / 2] & lane_open[chan / 2];
  end

  assign chan_stopped = chan_live_last & ~chan_live;

  // -------------------------------------------------------------------------
  // Pairing decision
  // -------------------------------------------------------------------------
  localparam logic [1:0] WORD_NONE = 2'd0;
  localparam logic [1:0] WORD_I    = 2'd1;
  localparam logic [1:0] WORD_Q    = 2'd2;

  logic [CHANNELS-1:0]      synced;
  logic [CHANNELS-1:0]      want_q;
  logic [CHANNELS-1:0][7:0] gain_held;

  logic                     head_gap;
  logic                     head_marker;
  logic                     head_word;
  logic [2:0]               head_chan;
  logic [CHANNELS-1:0]      lane_mask;
  logic [CHANNELS-1:0]      marker_mask;
  logic [CHANNELS-1:0]      synced_next;
  logic [CHANNELS-1:0]      want_q_next;
  logic [1:0]               word_kind;

  assign head_gap    = head_entry[ENTRY_GAP];
  assign head_marker = head_entry[ENTRY_MARKER];
  assign head_word   = head_entry[ENTRY_VALID];
  assign head_chan   = {head_lane, head_entry[ENTRY_TAG]};
  assign lane_mask   = CHANNELS'(2'b11) << {head_lane, 1'b0};
  assign marker_mask = lane_mask & {CHANNELS{buffer_pop & head_marker}};

  always_comb begin
    synced_next = (synced | marker_mask) & chan_live;
    want_q_next = want_q & ~marker_mask;
    word_kind   = WORD_NONE;
    if (buffer_pop && head_word && synced_next[head_chan]) begin
      word_kind              = want_q_next[head_chan] ? WORD_Q : WORD_I;
      want_q_next[head_chan] = ~want_q_next[head_chan];
    end
  end

  logic                     taken_valid;
  logic [1:0]               taken_kind;
  logic [2:0]               taken_chan;
  logic [SAMPLE_W-1:0]      taken_data;
  logic [7:0]               taken_gain;
  logic                     taken_marker;
  logic                     taken_gap;
  logic [1:0]               taken_lane;
  logic [CHANNELS-1:0]      taken_restart;
  logic                     advance_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced         <= '0;
      want_q         <= '0;
      chan_live_last <= '0;
    end else begin
      chan_live_last <= chan_live;
      synced         <= synced_next;
      want_q         <= want_q_next;
    end
  end

  // Gains held at each lane marker
  for (genvar lane = 0; lane < LANES; lane++) begin : g_gain_held
    logic            gain_clk;
    logic [1:0][7:0] held;

    brx_clock_gate u_gain_gate (
      .clk     (clk),
      .enable  (marker_mask[2 * lane]),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= gain[2 * lane +: 2];
      end
    end

    assign gain_held[2 * lane +: 2] = held;
  end

  // Taken word
  brx_clock_gate u_advance_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid   <= 1'b0;
      taken_kind    <= WORD_NONE;
      taken_chan    <= '0;
      taken_data    <= '0;
      taken_gain    <= '0;
      taken_marker  <= 1'b0;
      taken_gap     <= 1'b0;
      taken_lane    <= '0;
      taken_restart <= '0;
    end else begin
      taken_valid   <= buffer_pop;
      taken_kind    <= word_kind;
      taken_chan    <= head_chan;
      taken_data    <= head_entry[SAMPLE_W-1:0];
      taken_gain    <= head_marker ? gain[head_chan] : gain_held[head_chan];
      taken_marker  <= head_marker;
      taken_gap     <= head_gap;
      taken_lane    <= head_lane;
      taken_restart <= marker_mask & ((chan_live & ~synced) | {CHANNELS{head_gap}});
    end
  end

  // -------------------------------------------------------------------------
  // Gain, ring write and sample offer
  // -------------------------------------------------------------------------
  logic signed [20:0]                product;
  logic signed [15:0]                scaled;
  logic [SAMPLE_W-1:0]               normalized;
  logic [CHANNELS-1:0][SAMPLE_W-1:0] held_i;
  logic [7:0]                        slot_total;
  logic [7:0]                        slot_total_now;
  logic                              taken_write;
  logic                              taken_i;
  logic                              taken_slot;
  logic [CHANNELS-1:0]               taken_lane_mask;
  logic [CHANNELS-1:0]               cancel_pending;
  logic [INDEX_W-1:0]                taken_index;
  logic                              sample_clk;

  assign product         = $signed(taken_data) * $signed({1'b0, taken_gain});
  assign scaled          = 16'(product >>> 5);
  assign normalized      = (scaled > 16'sd2047)  ? 12'h7FF :
                           (scaled < -16'sd2048) ? 12'h800 :
                                                   scaled[SAMPLE_W-1:0];
  assign slot_total_now  = slot_total + 8'(slot_marker);
  assign taken_write     = advance & taken_valid & (taken_kind == WORD_Q);
  assign taken_i         = advance & taken_valid & (taken_kind == WORD_I);
  assign taken_slot      = advance & taken_valid & taken_marker;
  assign taken_lane_mask = CHANNELS'(2'b11) << {taken_lane, 1'b0};
  assign taken_index     = write_index[taken_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_total     <= '0;
      wr_en          <= '0;
      chan_restart   <= '0;
      cancel_pending <= '0;
      chan_cancel    <= '0;
      ev_gap         <= '0;
    end else begin
      slot_total <= slot_total_now;

      wr_en <= '0;
      if (taken_write) begin
        wr_en[taken_chan] <= 1'b1;
      end

      // Restart leads cancel by one cycle, so the correlator drops a stopped
      // stream's samples in flight before the demodulator sees the cancel.
      chan_restart   <= chan_stopped | ({CHANNELS{advance & taken_valid}} & taken_restart);
      cancel_pending <= chan_stopped | ({CHANNELS{taken_slot & taken_gap}} & taken_lane_mask);
      chan_cancel    <= cancel_pending;

      ev_gap <= '0;
      if (taken_slot && taken_gap) begin
        ev_gap[taken_lane] <= 1'b1;
      end
    end
  end

  // Sample out
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= taken_write;
    end
  end

  brx_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (taken_write),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr   <= '0;
      wr_data   <= '0;
      smp_chan  <= '0;
      smp_index <= '0;
      smp_i     <= '0;
      smp_q     <= '0;
    end else begin
      wr_addr   <= taken_index[9:0];
      wr_data   <= {normalized, held_i[taken_chan]};
      smp_chan  <= taken_chan;
      smp_index <= taken_index;
      smp_i     <= held_i[taken_chan];
      smp_q     <= normalized;
    end
  end

  // Channel write state
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_chan_state
    logic                index_load;
    logic                index_clk;
    logic                held_load;
    logic                held_clk;
    logic [INDEX_W-1:0]  index;
    logic [SAMPLE_W-1:0] sample_i;

    assign index_load = taken_write & (taken_chan == 3'(chan));
    assign held_load  = taken_i & (taken_chan == 3'(chan));

    brx_clock_gate u_index_gate (
      .clk     (clk),
      .enable  (index_load),
      .scan_en (scan_en),
      .gclk    (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
      end else begin
        index <= index + INDEX_W'(1);
      end
    end

    brx_clock_gate u_held_gate (
      .clk     (clk),
      .enable  (held_load),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i <= '0;
      end else begin
        sample_i <= normalized;
      end
    end

    assign write_index[chan] = index;
    assign held_i[chan]      = sample_i;
  end

  // Slot reference at the lane marker
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot_ref
    logic                    slot_load;
    logic                    slot_clk;
    logic [1:0][INDEX_W-1:0] index;
    logic [1:0][7:0]         count;

    assign slot_load = taken_slot & taken_lane_mask[2 * lane];

    brx_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_load),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
        count <= '0;
      end else begin
        index <= write_index[2 * lane +: 2];
        count <= {2{slot_total_now}};
      end
    end

    assign slot_index[2 * lane +: 2] = index;
    assign slot_count[2 * lane +: 2] = count;
  end

endmodule
