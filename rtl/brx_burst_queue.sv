// ---------------------------------------------------------------------------
// brx_burst_queue.sv : pending bursts per channel and ready queue
// ---------------------------------------------------------------------------
module brx_burst_queue
  import brx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Detections from the sync correlator
  input  logic                             det_valid,
  input  logic [2:0]                       det_chan,
  input  logic [1:0]                       det_class,
  input  logic [INDEX_W-1:0]               det_index,
  input  logic [15:0]                      det_corr_i,
  input  logic [15:0]                      det_corr_q,

  // Channel state from the sample writer
  input  logic [CHANNELS-1:0][INDEX_W-1:0] write_index,
  input  logic [CHANNELS-1:0][INDEX_W-1:0] slot_index,
  input  logic [CHANNELS-1:0][7:0]         slot_count,
  input  logic [CHANNELS-1:0]              chan_cancel,

  // Oldest ready burst
  input  logic                             head_take,
  output logic                             head_valid,
  output logic [2:0]                       head_chan,
  output logic [1:0]                       head_class,
  output logic [9:0]                       head_index,
  output logic [13:0]                      head_corr_i,
  output logic [13:0]                      head_corr_q,
  output logic [15:0]                      head_pos,
  output logic [7:0]                       head_slot,

  output logic                             ev_cancel
);

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------
  // An entry is pending while valid and not queued. Once queued it stays in
  // place until the demodulator takes it.
  logic [CHANNELS-1:0]              entry_valid;
  logic [CHANNELS-1:0]              entry_queued;
  logic [CHANNELS-1:0][1:0]         entry_class;
  logic [CHANNELS-1:0][INDEX_W-1:0] entry_index;
  logic [CHANNELS-1:0][13:0]        entry_corr_i;
  logic [CHANNELS-1:0][13:0]        entry_corr_q;
  logic [CHANNELS-1:0][15:0]        entry_pos;
  logic [CHANNELS-1:0][7:0]         entry_slot;

  logic                             push;
  logic [2:0]                       push_chan;

  // -------------------------------------------------------------------------
  // Detection capture
  // -------------------------------------------------------------------------
  logic               capture_valid;
  logic               capture_cancel;
  logic [2:0]         capture_chan;
  logic [1:0]         capture_class;
  logic [INDEX_W-1:0] capture_index;
  logic [15:0]        capture_corr_i;
  logic [15:0]        capture_corr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_cancel <= 1'b0;
      capture_chan   <= '0;
      capture_class  <= '0;
      capture_index  <= '0;
      capture_corr_i <= '0;
      capture_corr_q <= '0;
    end else begin
      capture_valid  <= det_valid;
      capture_cancel <= chan_cancel[det_chan];
      capture_chan   <= det_chan;
      capture_class  <= det_class;
      capture_index  <= det_index;
      capture_corr_i <= det_corr_i;
      capture_corr_q <= det_corr_q;
    end
  end

  // Correlation values above 14 bits are scaled down by 4; the phase is all
  // that is used.
  logic        corr_small;
  logic [13:0] corr_i;
  logic [13:0] corr_q;

  assign corr_small = (capture_corr_i[15:13] == 3'b000 || capture_corr_i[15:13] == 3'b111)
                   && (capture_corr_q[15:13] == 3'b000 || capture_corr_q[15:13] == 3'b111);
  assign corr_i     = corr_small ? capture_corr_i[13:0] : capture_corr_i[15:2];
  assign corr_q     = corr_small ? capture_corr_q[13:0] : capture_corr_q[15:2];

  // -------------------------------------------------------------------------
  // Entry write and cancel
  // -------------------------------------------------------------------------
  // A detection is refused when its channel is cancelled in its cycle or
  // the next, or still holds a burst that the demodulator has not taken. It
  // is then counted as a cancelled burst.
  logic                     freeing;
  logic                     accept;
  logic                     refuse;
  logic [CHANNELS-1:0]      cancelled;
  logic [INDEX_W-1:0]       capture_pos;

  assign freeing     = head_take && head_chan == capture_chan;
  assign accept      = capture_valid && !capture_cancel && !chan_cancel[capture_chan]
                    && (!entry_valid[capture_chan] || freeing);
  assign refuse      = capture_valid && !accept;
  assign capture_pos = capture_index - slot_index[capture_chan];
  assign cancelled   = chan_cancel & entry_valid & ~entry_queued;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_entry
    logic               write;
    logic               take;
    logic               entry_clk;
    logic [1:0]         stored_class;
    logic [INDEX_W-1:0] stored_index;
    logic [13:0]        stored_corr_i;
    logic [13:0]        stored_corr_q;
    logic [15:0]        stored_pos;
    logic [7:0]         stored_slot;

    assign write = accept && capture_chan == 3'(chan);
    assign take  = head_take && head_chan == 3'(chan);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[chan]  <= 1'b0;
        entry_queued[chan] <= 1'b0;
      end else if (write) begin
        entry_valid[chan]  <= 1'b1;
        entry_queued[chan] <= 1'b0;
      end else if (take || cancelled[chan]) begin
        entry_valid[chan]  <= 1'b0;
        entry_queued[chan] <= 1'b0;
      end else if (push && push_chan == 3'(chan)) begin
        entry_queued[chan] <= 1'b1;
      end
    end

    brx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_class  <= '0;
        stored_index  <= '0;
        stored_corr_i <= '0;
        stored_corr_q <= '0;
        stored_pos    <= '0;
        stored_slot   <= '0;
      end else begin
        stored_class  <= capture_class;
        stored_index  <= capture_index;
        stored_corr_i <= corr_i;
        stored_corr_q <= corr_q;
        stored_pos    <= capture_pos;
        stored_slot   <= slot_count[capture_chan];
      end
    end

    assign entry_class[chan]  = stored_class;
    assign entry_index[chan]  = stored_index;
    assign entry_corr_i[chan] = stored_corr_i;
    assign entry_corr_q[chan] = stored_corr_q;
    assign entry_pos[chan]    = stored_pos;
    assign entry_slot[chan]   = stored_slot;
  end

  // -------------------------------------------------------------------------
  // Readiness
  // -------------------------------------------------------------------------
  // A burst is ready when its last sample is in the ring: write_index - n_p
  // >= 4 N + 7, modulo 2^16. Every entry is checked in every cycle, so the
  // queue keeps the order in which the bursts' last samples were written.
  // The writer adds one sample in a cycle at most; should two entries still
  // be ready together, the lower channel is queued first.
  logic [CHANNELS-1:0] ready_seen;
  logic [CHANNELS-1:0] ready_now;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_ready
    logic [INDEX_W-1:0] distance;
    logic [INDEX_W-1:0] threshold;

    assign distance  = write_index[chan] - entry_index[chan];
    assign threshold = entry_class[chan] == CLASS_VD_S2 ? INDEX_W'(4 * VD_SYMBOLS + 7)
                                                        : INDEX_W'(4 * M_SYMBOLS + 7);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_seen[chan] <= 1'b0;
      end else begin
        ready_seen[chan] <= entry_valid[chan] && !entry_queued[chan] && distance >= threshold;
      end
    end
  end

  assign ready_now = ready_seen & entry_valid & ~entry_queued & ~chan_cancel;
  assign push      = ready_now != '0;

  always_comb begin
    push_chan = '0;
    for (int chan = CHANNELS - 1; chan >= 0; chan--) begin
      if (ready_now[chan]) begin
        push_chan = 3'(chan);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ready queue
  // -------------------------------------------------------------------------
  // Each channel is queued at most once, so eight places never overflow.
  // The head is kept in registers to shorten the path from a take to the
  // entry write enables.
  logic [CHANNELS-1:0][2:0] ready_chan;
  logic [3:0]               ready_write;
  logic [3:0]               ready_read;
  logic [3:0]               next_write;
  logic [3:0]               next_read;
  logic                     ready_clk;

  assign next_write = ready_write + {3'b000, push};
  assign next_read  = ready_read + {3'b000, head_take};

  brx_clock_gate u_ready_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_chan <= '0;
    end else begin
      ready_chan[ready_write[2:0]] <= push_chan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_write <= '0;
      ready_read  <= '0;
      head_valid  <= 1'b0;
      head_chan   <= '0;
    end else begin
      ready_write <= next_write;
      ready_read  <= next_read;
      head_valid  <= next_write != next_read;
      if (push && ready_write == next_read) begin
        head_chan <= push_chan;
      end else begin
        head_chan <= ready_chan[next_read[2:0]];
      end
    end
  end

  assign head_class  = entry_class[head_chan];
  assign head_index  = entry_index[head_chan][9:0];
  assign head_corr_i = entry_corr_i[head_chan];
  assign head_corr_q = entry_corr_q[head_chan];
  assign head_pos    = entry_pos[head_chan];
  assign head_slot   = entry_slot[head_chan];

  // -------------------------------------------------------------------------
  // Cancel events
  // -------------------------------------------------------------------------
  // Several entries can be cancelled in one cycle. They are counted here and
  // pulsed on ev_cancel one at a time, with a gap after every pulse.
  logic [3:0] cancel_now;
  logic [4:0] cancel_total;
  logic [3:0] cancel_backlog;

  always_comb begin
    cancel_now = {3'b000, refuse};
    for (int chan = 0; chan < CHANNELS; chan++) begin
      cancel_now = cancel_now + {3'b000, cancelled[chan]};
    end
  end

  assign cancel_total = {1'b0, cancel_backlog} + {1'b0, cancel_now} - {4'b0000, ev_cancel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_backlog <= '0;
      ev_cancel      <= 1'b0;
    end else begin
      cancel_backlog <= cancel_total[4] ? 4'hF : cancel_total[3:0];
      ev_cancel      <= !ev_cancel && cancel_backlog != 4'd0;
    end
  end

endmodule
