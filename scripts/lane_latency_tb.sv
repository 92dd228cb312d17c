// ---------------------------------------------------------------------------
// lane_latency_tb.sv : marker-to-aligned-marker latency over lane phase
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_latency_tb;

  // -------------------------------------------------------------------------
  // Clocks and sweep
  // -------------------------------------------------------------------------
  // The lane clock runs at its slowest legal period. Before each trial the
  // last lane's clock is held low and restarted a chosen time after a core
  // edge, so its marker edge steps through the whole core period.
  localparam real CORE_PERIOD  = 8.695;
  localparam real LANE_PERIOD  = 54.107;
  localparam int  PHASE_STEPS  = 64;
  localparam real LIMIT_NS     = 3.0 * 54.107 + 6.0 * 8.695;

  // Lane clocks the other markers lead by, and the idle time between trials
  localparam int  LEAD_CYCLES  = 8;
  localparam real SETTLE_NS    = 1500.0;

  // +trace prints every marker and aligned marker
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0000;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic [3:0]  lane_marker = 4'b0000;

  brx_top dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .lane_rst0_n    (lane_rst_n[0]),
    .lane_rst1_n    (lane_rst_n[1]),
    .lane_rst2_n    (lane_rst_n[2]),
    .lane_rst3_n    (lane_rst_n[3]),
    .lane0_data     (12'h000),
    .lane0_tag      (1'b0),
    .lane0_valid    (1'b0),
    .lane0_marker   (lane_marker[0]),
    .lane1_data     (12'h000),
    .lane1_tag      (1'b0),
    .lane1_valid    (1'b0),
    .lane1_marker   (lane_marker[1]),
    .lane2_data     (12'h000),
    .lane2_tag      (1'b0),
    .lane2_valid    (1'b0),
    .lane2_marker   (lane_marker[2]),
    .lane3_data     (12'h000),
    .lane3_tag      (1'b0),
    .lane3_valid    (1'b0),
    .lane3_marker   (lane_marker[3]),
    .s_axil_awaddr  (8'h00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'h00),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .ctrl_irq       (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       ()
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    ctrl_clk <= ~ctrl_clk;

  // -------------------------------------------------------------------------
  // Lane clocks and markers
  // -------------------------------------------------------------------------
  // A marker requested on a lane is raised after its next rising edge, on a
  // clock without valid, and dropped after the edge that follows. It changes
  // 11 ns after the edge, the latest that the pins allow, and its latency is
  // counted from the edge itself, the earliest change. Both are taken by the
  // same capture edge, so the figure holds for every legal change time. A
  // change right at the edge would race the capture register in simulation.
  localparam real PIN_DELAY = 11.0;

  logic [3:0] realign        = 4'b0000;
  real        realign_delay [4];
  logic [3:0] marker_request = 4'b0000;
  real        marker_time   [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      real edge_time;

      #(3.3 + 13.7 * lane);
      forever begin
        if (realign[lane]) begin
          @(posedge core_clk);
          #(realign_delay[lane]);
          realign[lane] = 1'b0;
        end
        lane_clk[lane] = 1'b1;
        edge_time = $realtime;
        #(PIN_DELAY);
        lane_marker[lane] = marker_request[lane];
        if (marker_request[lane]) begin
          if (trace)
            $display("LATENCY trace lane %0d marker after the edge at %0.3f", lane, edge_time);
          marker_time[lane]    = edge_time;
          marker_request[lane] = 1'b0;
        end
        #(LANE_PERIOD / 2.0 - PIN_DELAY);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Aligned marker
  // -------------------------------------------------------------------------
  real slot_time  = 0.0;
  int  slot_count = 0;
  int  missing    = 0;

  always @(posedge core_clk) begin
    if (dut.u_lane_align.slot_marker) begin
      slot_count++;
      if (dut.u_lane_align.ev_missing != 4'b0000)
        missing++;
    end
  end

  always @(posedge dut.u_lane_align.slot_marker) begin
    slot_time = $realtime;
    if (trace)
      $display("LATENCY trace slot marker at %0.3f", $realtime);
  end

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------
  real worst      [4];
  real best       [4];
  real worst_phase[4];
  int  errors     = 0;

  task automatic trial(input int last, input real phase);
    int  slots_before;
    real latency;

    slots_before = slot_count;

    // The other three lanes present their markers well ahead. Requests are
    // made while the lane clock is low, away from the edge that takes them.
    @(negedge lane_clk[last]);
    for (int lane = 0; lane < 4; lane++)
      if (lane != last)
        marker_request[lane] = 1'b1;
    repeat (LEAD_CYCLES) @(negedge lane_clk[last]);

    // The last lane restarts its clock at the chosen phase and raises its
    // marker after that edge.
    realign_delay[last] = phase;
    marker_request[last] = 1'b1;
    realign[last] = 1'b1;
    #(SETTLE_NS);

    latency = slot_time - marker_time[last];
    if (slot_count != slots_before + 1) begin
      errors++;
      $display("LATENCY lane %0d phase %0.3f gave %0d aligned markers, not one", last, phase, slot_count - slots_before);
    end else if (slot_time <= marker_time[last]) begin
      errors++;
      $display("LATENCY lane %0d phase %0.3f released before its marker", last, phase);
    end else begin
      if (latency > worst[last]) begin
        worst[last]       = latency;
        worst_phase[last] = phase;
      end
      if (latency < best[last])
        best[last] = latency;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      worst[lane]         = 0.0;
      best[lane]          = 1.0e9;
      worst_phase[lane]   = 0.0;
      realign_delay[lane] = 0.0;
      marker_time[lane]   = 0.0;
    end

    // Resets released domain by domain; the core loads its configuration
    // by itself, with every lane enabled.
    #(20.0 * CORE_PERIOD);
    ctrl_rst_n = 1'b1;
    #(7.1);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    #(30.0 * LANE_PERIOD);
    if (dut.lane_open != 4'b1111) begin
      $display("LATENCY lanes open %b after reset, not 1111", dut.lane_open);
      $display("FAIL lane_latency");
      $finish;
    end

    // Every lane last in turn, every phase step of the core period
    for (int last = 0; last < 4; last++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        trial(last, CORE_PERIOD * step / PHASE_STEPS);
      end
      $display("LATENCY lane %0d last: worst %0.3f ns at phase %0.3f ns, best %0.3f ns over %0d phases",
               last, worst[last], worst_phase[last], best[last], PHASE_STEPS);
      if (worst[last] > LIMIT_NS)
        $display("LATENCY lane %0d last over the limit", last);
    end

    begin
      real overall;
      overall = 0.0;
      for (int lane = 0; lane < 4; lane++)
        if (worst[lane] > overall)
          overall = worst[lane];
      $display("LATENCY slots %0d missing %0d errors %0d limit %0.3f ns", slot_count, missing, errors, LIMIT_NS);
      $display("LATENCY phase step %0.4f ns", CORE_PERIOD / PHASE_STEPS);
      $display("FIGURE lane_latency_rtl_ns %0.3f", overall);
      if (errors == 0 && missing == 0 && overall <= LIMIT_NS)
        $display("PASS lane_latency");
      else
        $display("FAIL lane_latency");
    end
    $finish;
  end

endmodule
