// ---------------------------------------------------------------------------
// brx_top.sv : eight-channel VDL Mode 3 burst receiver
// ---------------------------------------------------------------------------
module brx_top
  import brx_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        lane_rst0_n,
  input  logic        lane_rst1_n,
  input  logic        lane_rst2_n,
  input  logic        lane_rst3_n,

  // Converter lanes
  input  logic [11:0] lane0_data,
  input  logic        lane0_tag,
  input  logic        lane0_valid,
  input  logic        lane0_marker,
  input  logic [11:0] lane1_data,
  input  logic        lane1_tag,
  input  logic        lane1_valid,
  input  logic        lane1_marker,
  input  logic [11:0] lane2_data,
  input  logic        lane2_tag,
  input  logic        lane2_valid,
  input  logic        lane2_marker,
  input  logic [11:0] lane3_data,
  input  logic        lane3_tag,
  input  logic        lane3_valid,
  input  logic        lane3_marker,

  // AXI4-Lite register slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        ctrl_irq,

  // AXI4-Stream records
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // -------------------------------------------------------------------------
  // Clock roots
  // -------------------------------------------------------------------------
  // In shift mode every domain runs from the core_clk pin.
  logic       ctrl_clk_root;
  logic [3:0] lane_clk_root;
  logic [3:0] lane_clk_pin;
  logic [3:0] lane_rst_pin_n;

  assign lane_clk_pin   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_pin_n = {lane_rst3_n, lane_rst2_n, lane_rst1_n, lane_rst0_n};

  brx_clock_mux u_ctrl_clk_mux (
    .clk0    (ctrl_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (ctrl_clk_root)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clk
    brx_clock_mux u_lane_clk_mux (
      .clk0    (lane_clk_pin[lane]),
      .clk1    (core_clk),
      .sel     (test_mode),
      .clk_out (lane_clk_root[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Domain resets
  // -------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;

  brx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  brx_reset_sync u_ctrl_rst_sync (
    .clk       (ctrl_clk_root),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_rst_sync_n)
  );

  // -------------------------------------------------------------------------
  // Working configuration and events
  // -------------------------------------------------------------------------
  logic [3:0]      cfg_lane_enable;
  logic [7:0]      cfg_chan_enable;
  logic [7:0]      cfg_thresh;
  logic [7:0][7:0] cfg_gain;
  logic [3:0]      cfg_rs_max_erase;
  logic [3:0]      cfg_rs_conf_thresh;
  logic [7:0]      cfg_afc_limit;

  logic            ev_slot;
  logic [3:0]      ev_missing;
  logic [3:0]      ev_late;
  logic [3:0]      ev_gap;
  logic            ev_burst;
  logic            ev_cancel;
  logic            ev_record;
  logic            ev_record_drop;
  logic            ev_golay_fail;
  logic            ev_rs_fail;

  // -------------------------------------------------------------------------
  // Lane receivers
  // -------------------------------------------------------------------------
  logic [3:0][11:0]        lane_data;
  logic [3:0]              lane_tag;
  logic [3:0]              lane_valid;
  logic [3:0]              lane_marker;
  logic [3:0]              lane_open;
  logic [3:0]              buf_valid;
  logic [3:0][ENTRY_W-1:0] buf_entry;
  logic [3:0]              buf_pop;

  assign lane_data   = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_tag    = {lane3_tag, lane2_tag, lane1_tag, lane0_tag};
  assign lane_valid  = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    brx_lane_rx u_lane_rx (
      .lane_clk     (lane_clk_root[lane]),
      .lane_rst_n   (lane_rst_pin_n[lane]),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .lane_data    (lane_data[lane]),
      .lane_tag     (lane_tag[lane]),
      .lane_valid   (lane_valid[lane]),
      .lane_marker  (lane_marker[lane]),
      .lane_enable  (cfg_lane_enable[lane]),
      .rd_valid     (buf_valid[lane]),
      .rd_entry     (buf_entry[lane]),
      .rd_pop       (buf_pop[lane]),
      .lane_open    (lane_open[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Lane aligner
  // -------------------------------------------------------------------------
  logic               aligned_valid;
  logic               aligned_ready;
  logic [1:0]         aligned_lane;
  logic [ENTRY_W-1:0] aligned_entry;

  brx_lane_align u_lane_align (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .lane_enable  (cfg_lane_enable),
    .lane_open    (lane_open),
    .rd_valid     (buf_valid),
    .rd_entry     (buf_entry),
    .rd_pop       (buf_pop),
    .out_valid    (aligned_valid),
    .out_ready    (aligned_ready),
    .out_lane     (aligned_lane),
    .out_entry    (aligned_entry),
    .slot_marker  (ev_slot),
    .ev_missing   (ev_missing),
    .ev_late      (ev_late)
  );

  // -------------------------------------------------------------------------
  // Sample writer
  // -------------------------------------------------------------------------
  logic [7:0]             ring_wr_en;
  logic [9:0]             ring_wr_addr;
  logic [23:0]            ring_wr_data;
  logic                   smp_valid;
  logic                   smp_ready;
  logic [2:0]             smp_chan;
  logic [INDEX_W-1:0]     smp_index;
  logic [11:0]            smp_i;
  logic [11:0]            smp_q;
  logic [7:0]             chan_restart;
  logic [7:0]             chan_cancel;
  logic [7:0][INDEX_W-1:0] write_index;
  logic [7:0][INDEX_W-1:0] slot_index;
  logic [7:0][7:0]        slot_count;

  brx_sample_writer u_sample_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .chan_enable  (cfg_chan_enable),
    .lane_enable  (cfg_lane_enable),
    .lane_open    (lane_open),
    .gain         (cfg_gain),
    .slot_marker  (ev_slot),
    .in_valid     (aligned_valid),
    .in_ready     (aligned_ready),
    .in_lane      (aligned_lane),
    .in_entry     (aligned_entry),
    .wr_en        (ring_wr_en),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_chan     (smp_chan),
    .smp_index    (smp_index),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .chan_restart (chan_restart),
    .chan_cancel  (chan_cancel),
    .write_index  (write_index),
    .slot_index   (slot_index),
    .slot_count   (slot_count),
    .ev_gap       (ev_gap)
  );

  // -------------------------------------------------------------------------
  // Channel rings
  // -------------------------------------------------------------------------
  logic [7:0]        corr_rd_req;
  logic [8:0]        corr_rd_addr;
  logic [7:0]        corr_rd_gnt;
  logic [7:0]        corr_rd_valid;
  logic [7:0][47:0]  corr_rd_data;
  logic [7:0]        demod_rd_req;
  logic [8:0]        demod_rd_addr;
  logic [7:0]        demod_rd_gnt;
  logic [7:0]        demod_rd_valid;
  logic [7:0][47:0]  demod_rd_data;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_ring
    brx_ring u_ring (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .wr_en     (ring_wr_en[chan]),
      .wr_addr   (ring_wr_addr),
      .wr_data   (ring_wr_data),
      .ra_req    (corr_rd_req[chan]),
      .ra_addr   (corr_rd_addr),
      .ra_gnt    (corr_rd_gnt[chan]),
      .ra_valid  (corr_rd_valid[chan]),
      .ra_data   (corr_rd_data[chan]),
      .rb_req    (demod_rd_req[chan]),
      .rb_addr   (demod_rd_addr),
      .rb_gnt    (demod_rd_gnt[chan]),
      .rb_valid  (demod_rd_valid[chan]),
      .rb_data   (demod_rd_data[chan])
    );
  end

  // -------------------------------------------------------------------------
  // Sync correlator
  // -------------------------------------------------------------------------
  logic               det_valid;
  logic [2:0]         det_chan;
  logic [1:0]         det_class;
  logic [INDEX_W-1:0] det_index;
  logic [15:0]        det_corr_i;
  logic [15:0]        det_corr_q;

  brx_sync_corr u_sync_corr (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .thresh_gain  (cfg_thresh),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_chan     (smp_chan),
    .smp_index    (smp_index),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .chan_restart (chan_restart),
    .rd_req       (corr_rd_req),
    .rd_addr      (corr_rd_addr),
    .rd_gnt       (corr_rd_gnt),
    .rd_valid     (corr_rd_valid),
    .rd_data      (corr_rd_data),
    .det_valid    (det_valid),
    .det_chan     (det_chan),
    .det_class    (det_class),
    .det_index    (det_index),
    .det_corr_i   (det_corr_i),
    .det_corr_q   (det_corr_q)
  );

  assign ev_burst = det_valid;

  // -------------------------------------------------------------------------
  // Burst demodulator
  // -------------------------------------------------------------------------
  logic               dm_valid;
  logic               dm_first;
  logic               dm_last;
  logic [2:0]         dm_chan;
  logic [1:0]         dm_class;
  logic [15:0]        dm_pos;
  logic [7:0]         dm_slot;
  logic [PHASE_W-1:0] dm_freq;
  logic               dm_m_used;
  logic [2:0]         dm_symbol;
  logic [3:0]         dm_conf;

  brx_burst_demod u_burst_demod (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .afc_limit    (cfg_afc_limit),
    .det_valid    (det_valid),
    .det_chan     (det_chan),
    .det_class    (det_class),
    .det_index    (det_index),
    .det_corr_i   (det_corr_i),
    .det_corr_q   (det_corr_q),
    .write_index  (write_index),
    .slot_index   (slot_index),
    .slot_count   (slot_count),
    .chan_cancel  (chan_cancel),
    .rd_req       (demod_rd_req),
    .rd_addr      (demod_rd_addr),
    .rd_gnt       (demod_rd_gnt),
    .rd_valid     (demod_rd_valid),
    .rd_data      (demod_rd_data),
    .dm_valid     (dm_valid),
    .dm_first     (dm_first),
    .dm_last      (dm_last),
    .dm_chan      (dm_chan),
    .dm_class     (dm_class),
    .dm_pos       (dm_pos),
    .dm_slot      (dm_slot),
    .dm_freq      (dm_freq),
    .dm_m_used    (dm_m_used),
    .dm_symbol    (dm_symbol),
    .dm_conf      (dm_conf),
    .ev_cancel    (ev_cancel)
  );

  // -------------------------------------------------------------------------
  // Frame assembler with Golay and Reed-Solomon decoders
  // -------------------------------------------------------------------------
  logic        queue_wr_valid;
  logic [31:0] queue_wr_data;
  logic [8:0]  queue_free;

  brx_frame_asm u_frame_asm (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .rs_max_erase   (cfg_rs_max_erase),
    .rs_conf_thresh (cfg_rs_conf_thresh),
    .dm_valid       (dm_valid),
    .dm_first       (dm_first),
    .dm_last        (dm_last),
    .dm_chan        (dm_chan),
    .dm_class       (dm_class),
    .dm_pos         (dm_pos),
    .dm_slot        (dm_slot),
    .dm_freq        (dm_freq),
    .dm_m_used      (dm_m_used),
    .dm_symbol      (dm_symbol),
    .dm_conf        (dm_conf),
    .q_wr_valid     (queue_wr_valid),
    .q_wr_data      (queue_wr_data),
    .q_free         (queue_free),
    .ev_record      (ev_record),
    .ev_record_drop (ev_record_drop),
    .ev_golay_fail  (ev_golay_fail),
    .ev_rs_fail     (ev_rs_fail)
  );

  // -------------------------------------------------------------------------
  // Output queue and stream master
  // -------------------------------------------------------------------------
  brx_out_queue u_out_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .wr_valid       (queue_wr_valid),
    .wr_data        (queue_wr_data),
    .free           (queue_free),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast)
  );

  // -------------------------------------------------------------------------
  // Register file and control crossing
  // -------------------------------------------------------------------------
  brx_regs u_regs (
    .ctrl_clk           (ctrl_clk_root),
    .ctrl_rst_n         (ctrl_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .ctrl_irq           (ctrl_irq),
    .cfg_lane_enable    (cfg_lane_enable),
    .cfg_chan_enable    (cfg_chan_enable),
    .cfg_thresh         (cfg_thresh),
    .cfg_gain           (cfg_gain),
    .cfg_rs_max_erase   (cfg_rs_max_erase),
    .cfg_rs_conf_thresh (cfg_rs_conf_thresh),
    .cfg_afc_limit      (cfg_afc_limit),
    .lane_open          (lane_open),
    .ev_slot            (ev_slot),
    .ev_missing         (ev_missing),
    .ev_late            (ev_late),
    .ev_gap             (ev_gap),
    .ev_burst           (ev_burst),
    .ev_cancel          (ev_cancel),
    .ev_record          (ev_record),
    .ev_record_drop     (ev_record_drop),
    .ev_golay_fail      (ev_golay_fail),
    .ev_rs_fail         (ev_rs_fail)
  );

  // -------------------------------------------------------------------------
  // Scan chains
  // -------------------------------------------------------------------------
  // Chains are stitched after placement and drive these outputs then.
  assign scan_out = 16'h0000;

endmodule
