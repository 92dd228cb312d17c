// ---------------------------------------------------------------------------
// brx_regs.sv : AXI4-Lite register file and counters
// ---------------------------------------------------------------------------
module brx_regs (
  input  logic            ctrl_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic            ctrl_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // AXI4-Lite slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]      s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]      s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,
  output logic            ctrl_irq,

  // Working configuration, core domain
  output logic [3:0]      cfg_lane_enable,
  output logic [7:0]      cfg_chan_enable,
  output logic [7:0]      cfg_thresh,
  output logic [7:0][7:0] cfg_gain,
  output logic [3:0]      cfg_rs_max_erase,
  output logic [3:0]      cfg_rs_conf_thresh,
  output logic [7:0]      cfg_afc_limit,

  // Core status and events
  input  logic [3:0]      lane_open,
  input  logic            ev_slot,
  input  logic [3:0]      ev_missing,
  input  logic [3:0]      ev_late,
  input  logic [3:0]      ev_gap,
  input  logic            ev_burst,
  input  logic            ev_cancel,
  input  logic            ev_record,
  input  logic            ev_record_drop,
  input  logic            ev_golay_fail,
  input  logic            ev_rs_fail
);

  // -------------------------------------------------------------------------
  // Word addresses
  // -------------------------------------------------------------------------
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_COMMIT      = 6'h02;
  localparam logic [5:0] ADDR_THRESH      = 6'h03;
  localparam logic [5:0] ADDR_GAIN0       = 6'h04;
  localparam logic [5:0] ADDR_GAIN1       = 6'h05;
  localparam logic [5:0] ADDR_RS_CFG      = 6'h06;
  localparam logic [5:0] ADDR_AFC_CFG     = 6'h07;
  localparam logic [5:0] ADDR_IRQ_STATUS  = 6'h08;
  localparam logic [5:0] ADDR_IRQ_ENABLE  = 6'h09;
  localparam logic [5:0] ADDR_LANE_STATUS = 6'h0A;
  localparam logic [5:0] ADDR_COUNT_CLEAR = 6'h0B;
  localparam logic [5:0] ADDR_FIRST_COUNT = 6'h0C;
  localparam logic [5:0] ADDR_LAST        = 6'h15;

  localparam logic [31:0] BLOCK_ID = 32'h4252_5801;
  localparam int          COUNTERS = 10;
  localparam int          IRQ_BITS = 9;

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------
  // Address bits [1:0] select a byte and are ignored.
  logic [5:0]  write_addr;
  logic        write_addr_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_valid;
  logic [5:0]  read_addr;
  logic        read_addr_valid;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      write_addr       <= '0;
      write_addr_valid <= 1'b0;
      write_data       <= '0;
      write_strobe     <= '0;
      write_data_valid <= 1'b0;
      read_addr        <= '0;
      read_addr_valid  <= 1'b0;
    end else begin
      write_addr       <= s_axil_awaddr[7:2];
      write_addr_valid <= s_axil_awvalid;
      write_data       <= s_axil_wdata;
      write_strobe     <= s_axil_wstrb;
      write_data_valid <= s_axil_wvalid;
      read_addr        <= s_axil_araddr[7:2];
      read_addr_valid  <= s_axil_arvalid;
    end
  end

  // -------------------------------------------------------------------------
  // Write and read handshakes
  // -------------------------------------------------------------------------
  // A request is taken from the registered valids, and the ready is raised
  // for one cycle. The valid sampled on the handshake edge is stale, and the
  // response that starts on that edge masks it.
  logic write_ready;
  logic write_now;
  logic write_mapped;
  logic read_now;
  logic read_mapped;

  assign write_now    = write_ready;
  assign read_now     = s_axil_arready;
  assign write_mapped = (write_addr <= ADDR_LAST);
  assign read_mapped  = (read_addr <= ADDR_LAST);

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      write_ready    <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= 2'b00;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= 2'b00;
    end else begin
      write_ready    <= write_addr_valid & write_data_valid & ~write_ready & ~s_axil_bvalid;
      s_axil_arready <= read_addr_valid & ~s_axil_arready & ~s_axil_rvalid;

      if (write_now) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_mapped ? 2'b00 : 2'b10;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_now) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= read_mapped ? 2'b00 : 2'b10;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // -------------------------------------------------------------------------
  // Write decode
  // -------------------------------------------------------------------------
  logic [3:0] byte_write;
  logic       write_ctrl;
  logic       write_thresh;
  logic       write_gain0;
  logic       write_gain1;
  logic       write_rs_cfg;
  logic       write_afc_cfg;
  logic       write_irq_enable;
  logic       strobe_commit;
  logic       strobe_count_clear;
  logic [8:0] irq_clear;

  assign byte_write         = write_strobe & {4{write_now}};
  assign write_ctrl         = (write_addr == ADDR_CTRL);
  assign write_thresh       = (write_addr == ADDR_THRESH);
  assign write_gain0        = (write_addr == ADDR_GAIN0);
  assign write_gain1        = (write_addr == ADDR_GAIN1);
  assign write_rs_cfg       = (write_addr == ADDR_RS_CFG);
  assign write_afc_cfg      = (write_addr == ADDR_AFC_CFG);
  assign write_irq_enable   = (write_addr == ADDR_IRQ_ENABLE);
  assign strobe_commit      = byte_write[0] & (write_addr == ADDR_COMMIT) & write_data[0];
  assign strobe_count_clear = byte_write[0] & (write_addr == ADDR_COUNT_CLEAR) & write_data[0];

  assign irq_clear[7:0] = write_data[7:0] & {8{byte_write[0] & (write_addr == ADDR_IRQ_STATUS)}};
  assign irq_clear[8]   = write_data[8] & byte_write[1] & (write_addr == ADDR_IRQ_STATUS);

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------
  // The core samples these, so they are reset on control edges only. Their
  // gates open while ctrl_rst_n is low, so the reset still lands on an edge.
  logic [3:0]      reg_lane_enable;
  logic [7:0]      reg_chan_enable;
  logic [7:0]      reg_thresh;
  logic [7:0][7:0] reg_gain;
  logic [3:0]      reg_rs_max_erase;
  logic [3:0]      reg_rs_conf_thresh;
  logic [7:0]      reg_afc_limit;
  logic            reg_commit;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      reg_lane_enable    <= 4'hF;
      reg_rs_max_erase   <= 4'h4;
      reg_rs_conf_thresh <= 4'h8;
      reg_commit         <= 1'b0;
    end else begin
      reg_commit <= strobe_commit;

      if (write_ctrl && byte_write[0]) begin
        reg_lane_enable <= write_data[3:0];
      end

      if (write_rs_cfg && byte_write[0]) begin
        reg_rs_max_erase <= write_data[3:0];
      end
      if (write_rs_cfg && byte_write[1]) begin
        reg_rs_conf_thresh <= write_data[11:8];
      end
    end
  end

  // Channel enables
  logic chan_enable_load;
  logic chan_enable_clk;

  assign chan_enable_load = ~ctrl_rst_n | (write_ctrl & byte_write[1]);

  brx_clock_gate u_chan_enable_gate (
    .clk     (ctrl_clk),
    .enable  (chan_enable_load),
    .scan_en (scan_en),
    .gclk    (chan_enable_clk)
  );

  always_ff @(posedge chan_enable_clk) begin
    if (!ctrl_rst_n) begin
      reg_chan_enable <= 8'hFF;
    end else begin
      reg_chan_enable <= write_data[15:8];
    end
  end

  // Threshold
  logic thresh_load;
  logic thresh_clk;

  assign thresh_load = ~ctrl_rst_n | (write_thresh & byte_write[0]);

  brx_clock_gate u_thresh_gate (
    .clk     (ctrl_clk),
    .enable  (thresh_load),
    .scan_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (!ctrl_rst_n) begin
      reg_thresh <= 8'h30;
    end else begin
      reg_thresh <= write_data[7:0];
    end
  end

  // Channel gains, a byte each
  logic [1:0] write_gain;

  assign write_gain = {write_gain1, write_gain0};

  for (genvar chan = 0; chan < 8; chan++) begin : g_gain
    logic       gain_load;
    logic       gain_clk;
    logic [7:0] gain;

    assign gain_load = ~ctrl_rst_n | (write_gain[chan / 4] & byte_write[chan % 4]);

    brx_clock_gate u_gain_gate (
      .clk     (ctrl_clk),
      .enable  (gain_load),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (!ctrl_rst_n) begin
        gain <= 8'h20;
      end else begin
        gain <= write_data[8 * (chan % 4) +: 8];
      end
    end

    assign reg_gain[chan] = gain;
  end

  // Frequency limit
  logic afc_limit_load;
  logic afc_limit_clk;

  assign afc_limit_load = ~ctrl_rst_n | (write_afc_cfg & byte_write[0]);

  brx_clock_gate u_afc_limit_gate (
    .clk     (ctrl_clk),
    .enable  (afc_limit_load),
    .scan_en (scan_en),
    .gclk    (afc_limit_clk)
  );

  always_ff @(posedge afc_limit_clk) begin
    if (!ctrl_rst_n) begin
      reg_afc_limit <= 8'h5B;
    end else begin
      reg_afc_limit <= write_data[7:0];
    end
  end

  // -------------------------------------------------------------------------
  // Control crossing
  // -------------------------------------------------------------------------
  logic [1:0] seen_slot;
  logic [3:0] seen_missing;
  logic [3:0] seen_missing_lanes;
  logic [3:0] seen_late;
  logic [3:0] seen_late_lanes;
  logic [3:0] seen_gap;
  logic [1:0] seen_burst;
  logic [1:0] seen_cancel;
  logic [1:0] seen_record;
  logic [1:0] seen_record_drop;
  logic [1:0] seen_golay_fail;
  logic [1:0] seen_rs_fail;
  logic [3:0] seen_lane_open;

  brx_ctrl_xing u_ctrl_xing (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .reg_lane_enable    (reg_lane_enable),
    .reg_chan_enable    (reg_chan_enable),
    .reg_thresh         (reg_thresh),
    .reg_gain           (reg_gain),
    .reg_rs_max_erase   (reg_rs_max_erase),
    .reg_rs_conf_thresh (reg_rs_conf_thresh),
    .reg_afc_limit      (reg_afc_limit),
    .reg_commit         (reg_commit),
    .seen_slot          (seen_slot),
    .seen_missing       (seen_missing),
    .seen_missing_lanes (seen_missing_lanes),
    .seen_late          (seen_late),
    .seen_late_lanes    (seen_late_lanes),
    .seen_gap           (seen_gap),
    .seen_burst         (seen_burst),
    .seen_cancel        (seen_cancel),
    .seen_record        (seen_record),
    .seen_record_drop   (seen_record_drop),
    .seen_golay_fail    (seen_golay_fail),
    .seen_rs_fail       (seen_rs_fail),
    .seen_lane_open     (seen_lane_open),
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
  // Counters
  // -------------------------------------------------------------------------
  logic [COUNTERS-1:0][15:0] counts;
  logic [COUNTERS-1:0][3:0]  increments;

  assign increments = {
    {2'b00, seen_rs_fail},
    {2'b00, seen_golay_fail},
    {2'b00, seen_cancel},
    {2'b00, seen_record_drop},
    {2'b00, seen_record},
    {2'b00, seen_burst},
    seen_gap,
    seen_late,
    seen_missing,
    {2'b00, seen_slot}
  };

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, counts[index]} + 17'(increments[index]);

    // Clear wins over an event of the same cycle, and counts stop at 0xFFFF
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
      if (!ctrl_rst_n) begin
        counts[index] <= '0;
      end else if (strobe_count_clear) begin
        counts[index] <= '0;
      end else if (sum[16]) begin
        counts[index] <= 16'hFFFF;
      end else begin
        counts[index] <= sum[15:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Interrupt and lane status
  // -------------------------------------------------------------------------
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_enable_next;
  logic [7:0]          irq_enable_low;
  logic                irq_enable_record;
  logic                irq_enable_load;
  logic                irq_enable_clk;
  logic [3:0]          lanes_missing;
  logic [3:0]          lanes_late;
  logic                slot_seen;

  assign slot_seen = |seen_slot;

  assign irq_event = {
    |seen_record,
    |seen_rs_fail,
    |seen_golay_fail,
    |seen_cancel,
    |seen_record_drop,
    |seen_gap,
    |seen_late,
    |seen_missing,
    slot_seen
  };

  // An event wins over a clear of the same cycle
  assign irq_status_next = (irq_status & ~irq_clear) | irq_event;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_irq_enable && byte_write[0]) begin
      irq_enable_next[7:0] = write_data[7:0];
    end
    if (write_irq_enable && byte_write[1]) begin
      irq_enable_next[8] = write_data[8];
    end
  end

  assign irq_enable      = {irq_enable_record, irq_enable_low};
  assign irq_enable_load = write_irq_enable & byte_write[0];

  brx_clock_gate u_irq_enable_gate (
    .clk     (ctrl_clk),
    .enable  (irq_enable_load),
    .scan_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      irq_enable_low <= '0;
    end else begin
      irq_enable_low <= write_data[7:0];
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      irq_status        <= '0;
      irq_enable_record <= 1'b0;
      ctrl_irq          <= 1'b0;
      lanes_missing     <= '0;
      lanes_late        <= '0;
    end else begin
      irq_status        <= irq_status_next;
      irq_enable_record <= irq_enable_next[8];
      ctrl_irq          <= |(irq_status_next & irq_enable_next);

      // A lane stays late until it presents a marker to a window
      if (slot_seen) begin
        lanes_missing <= seen_missing_lanes;
        lanes_late    <= (lanes_late & seen_missing_lanes) | seen_late_lanes;
      end else begin
        lanes_late <= lanes_late | seen_late_lanes;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = {16'h0000, reg_chan_enable, 4'h0, reg_lane_enable};
      ADDR_THRESH:      read_value = {24'h000000, reg_thresh};
      ADDR_GAIN0:       read_value = {reg_gain[3], reg_gain[2], reg_gain[1], reg_gain[0]};
      ADDR_GAIN1:       read_value = {reg_gain[7], reg_gain[6], reg_gain[5], reg_gain[4]};
      ADDR_RS_CFG:      read_value = {20'h00000, reg_rs_conf_thresh, 4'h0, reg_rs_max_erase};
      ADDR_AFC_CFG:     read_value = {24'h000000, reg_afc_limit};
      ADDR_IRQ_STATUS:  read_value = {23'h000000, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {23'h000000, irq_enable};
      ADDR_LANE_STATUS: read_value = {20'h00000, lanes_late, lanes_missing, seen_lane_open};
      default: begin
        if (read_addr >= ADDR_FIRST_COUNT && read_addr <= ADDR_LAST) begin
          read_value = {16'h0000, counts[4'(read_addr - ADDR_FIRST_COUNT)]};
        end
      end
    endcase
  end

  logic read_clk;

  brx_clock_gate u_read_gate (
    .clk     (ctrl_clk),
    .enable  (read_now),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
