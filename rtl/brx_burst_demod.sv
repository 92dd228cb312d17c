// ---------------------------------------------------------------------------
// brx_burst_demod.sv : burst demodulator with queue, CORDIC and decisions
// ---------------------------------------------------------------------------
module brx_burst_demod
  import brx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [7:0]                       afc_limit,

  // Detections
  input  logic                             det_valid,
  input  logic [2:0]                       det_chan,
  input  logic [1:0]                       det_class,
  input  logic [INDEX_W-1:0]               det_index,
  input  logic [15:0]                      det_corr_i,
  input  logic [15:0]                      det_corr_q,

  // Channel state
  input  logic [CHANNELS-1:0][INDEX_W-1:0] write_index,
  input  logic [CHANNELS-1:0][INDEX_W-1:0] slot_index,
  input  logic [CHANNELS-1:0][7:0]         slot_count,
  input  logic [CHANNELS-1:0]              chan_cancel,

  // Ring reads
  output logic [CHANNELS-1:0]              rd_req,
  output logic [RING_ADDR_W-1:0]           rd_addr,
  input  logic [CHANNELS-1:0]              rd_gnt,
  input  logic [CHANNELS-1:0]              rd_valid,
  input  logic [CHANNELS-1:0][47:0]        rd_data,

  // Beats to the frame assembler
  output logic                             dm_valid,
  output logic                             dm_first,
  output logic                             dm_last,
  output logic [2:0]                       dm_chan,
  output logic [1:0]                       dm_class,
  output logic [15:0]                      dm_pos,
  output logic [7:0]                       dm_slot,
  output logic [PHASE_W-1:0]               dm_freq,
  output logic                             dm_m_used,
  output logic [2:0]                       dm_symbol,
  output logic [3:0]                       dm_conf,

  output logic                             ev_cancel
);

  // -------------------------------------------------------------------------
  // Burst queue
  // -------------------------------------------------------------------------
  logic        head_valid;
  logic        head_take;
  logic [2:0]  head_chan;
  logic [1:0]  head_class;
  logic [9:0]  head_index;
  logic [13:0] head_corr_i;
  logic [13:0] head_corr_q;
  logic [15:0] head_pos;
  logic [7:0]  head_slot;

  brx_burst_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .det_valid   (det_valid),
    .det_chan    (det_chan),
    .det_class   (det_class),
    .det_index   (det_index),
    .det_corr_i  (det_corr_i),
    .det_corr_q  (det_corr_q),
    .write_index (write_index),
    .slot_index  (slot_index),
    .slot_count  (slot_count),
    .chan_cancel (chan_cancel),
    .head_take   (head_take),
    .head_valid  (head_valid),
    .head_chan   (head_chan),
    .head_class  (head_class),
    .head_index  (head_index),
    .head_corr_i (head_corr_i),
    .head_corr_q (head_corr_q),
    .head_pos    (head_pos),
    .head_slot   (head_slot),
    .ev_cancel   (ev_cancel)
  );

  // -------------------------------------------------------------------------
  // Current burst
  // -------------------------------------------------------------------------
  // These hold from one take to the next. A burst has at least 17 strobes
  // of four cycles, far longer than the pipeline, so its header has left
  // the decision stage before the next take.
  logic [2:0]  burst_chan;
  logic [1:0]  burst_class;
  logic [13:0] burst_corr_i;
  logic [13:0] burst_corr_q;
  logic [15:0] burst_pos;
  logic [7:0]  burst_slot;
  logic        burst_clk;

  brx_clock_gate u_burst_gate (
    .clk     (clk),
    .enable  (head_take),
    .scan_en (scan_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_chan   <= '0;
      burst_class  <= '0;
      burst_corr_i <= '0;
      burst_corr_q <= '0;
      burst_pos    <= '0;
      burst_slot   <= '0;
    end else begin
      burst_chan   <= head_chan;
      burst_class  <= head_class;
      burst_corr_i <= head_corr_i;
      burst_corr_q <= head_corr_q;
      burst_pos    <= head_pos;
      burst_slot   <= head_slot;
    end
  end

  // -------------------------------------------------------------------------
  // Ring reads and strobe timing
  // -------------------------------------------------------------------------
  logic        step_valid;
  logic [1:0]  step_dir;
  logic        smp_load;
  logic [23:0] smp_x0;
  logic [23:0] smp_x1;
  logic [23:0] smp_x2;
  logic [1:0]  smp_u;
  logic [4:0]  smp_flags;

  brx_demod_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_chan  (head_chan),
    .head_class (head_class),
    .head_index (head_index),
    .head_take  (head_take),
    .step_valid (step_valid),
    .step_dir   (step_dir),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .smp_load   (smp_load),
    .smp_x0     (smp_x0),
    .smp_x1     (smp_x1),
    .smp_x2     (smp_x2),
    .smp_u      (smp_u),
    .smp_flags  (smp_flags)
  );

  // -------------------------------------------------------------------------
  // Interpolator
  // -------------------------------------------------------------------------
  logic        op_valid;
  logic [13:0] op_x;
  logic [13:0] op_y;
  logic [1:0]  op_kind;
  logic [4:0]  op_flags;

  brx_interp u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_load  (smp_load),
    .smp_x0    (smp_x0),
    .smp_x1    (smp_x1),
    .smp_x2    (smp_x2),
    .smp_u     (smp_u),
    .smp_flags (smp_flags),
    .corr_i    (burst_corr_i),
    .corr_q    (burst_corr_q),
    .op_valid  (op_valid),
    .op_x      (op_x),
    .op_y      (op_y),
    .op_kind   (op_kind),
    .op_flags  (op_flags)
  );

  // -------------------------------------------------------------------------
  // CORDIC
  // -------------------------------------------------------------------------
  logic               cor_valid;
  logic [PHASE_W-1:0] cor_phase;
  logic [11:0]        cor_mag;
  logic [6:0]         cor_tag;

  brx_cordic #(
    .TAG_W (7)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (op_valid),
    .in_x      (op_x),
    .in_y      (op_y),
    .in_tag    ({op_flags, op_kind}),
    .out_valid (cor_valid),
    .out_phase (cor_phase),
    .out_mag   (cor_mag),
    .out_tag   (cor_tag)
  );

  // -------------------------------------------------------------------------
  // Strobe tracking
  // -------------------------------------------------------------------------
  brx_timing_loop u_timing (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cor_valid  (cor_valid),
    .cor_kind   (cor_tag[1:0]),
    .cor_flags  (cor_tag[6:2]),
    .cor_mag    (cor_mag),
    .step_valid (step_valid),
    .step_dir   (step_dir)
  );

  // -------------------------------------------------------------------------
  // Decisions
  // -------------------------------------------------------------------------
  brx_demod_decide u_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .afc_limit   (afc_limit),
    .chan_cancel (chan_cancel),
    .burst_chan  (burst_chan),
    .burst_class (burst_class),
    .burst_pos   (burst_pos),
    .burst_slot  (burst_slot),
    .cor_valid   (cor_valid),
    .cor_kind    (cor_tag[1:0]),
    .cor_flags   (cor_tag[6:2]),
    .cor_phase   (cor_phase),
    .dm_valid    (dm_valid),
    .dm_first    (dm_first),
    .dm_last     (dm_last),
    .dm_chan     (dm_chan),
    .dm_class    (dm_class),
    .dm_pos      (dm_pos),
    .dm_slot     (dm_slot),
    .dm_freq     (dm_freq),
    .dm_m_used   (dm_m_used),
    .dm_symbol   (dm_symbol),
    .dm_conf     (dm_conf)
  );

endmodule
