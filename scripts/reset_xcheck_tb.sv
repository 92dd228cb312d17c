// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state check of control outputs around resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  // -------------------------------------------------------------------------
  // Clock periods (ns)
  // -------------------------------------------------------------------------
  localparam real CORE_PERIOD = 8.695;
  function automatic real lane_period(input int lane);
    case (lane)
      0:       return 54.107;
      1:       return 54.105;
      2:       return 54.110;
      default: return 54.103;
    endcase
  endfunction

  function automatic real lane_phase(input int lane);
    case (lane)
      0:       return 3.1;
      1:       return 17.9;
      2:       return 29.3;
      default: return 41.7;
    endcase
  endfunction

  // Lane inputs change this long after their clock edge
  localparam real LANE_OUTPUT_DELAY = 4.0;

  // Register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_COMMIT      = 8'h08;
  localparam logic [7:0] REG_THRESH      = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE  = 8'h24;
  localparam logic [7:0] REG_LANE_STATUS = 8'h28;
  localparam logic [7:0] REG_SLOT        = 8'h30;
  localparam logic [7:0] REG_UNMAPPED    = 8'hF0;

  // Cycles the AXI4-Lite master waits for a handshake
  localparam int HANDSHAKE_LIMIT = 64;

  // -------------------------------------------------------------------------
  // Design ports
  // -------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0000;
  logic        core_rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;
  logic [3:0]  lane_rst_n = 4'b1111;

  logic [11:0] lane_data   [4];
  logic [3:0]  lane_tag    = 4'b0000;
  logic [3:0]  lane_valid  = 4'b0000;
  logic [3:0]  lane_marker = 4'b0000;

  logic [7:0]  s_axil_awaddr  = 8'h00;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = 32'h0;
  logic [3:0]  s_axil_wstrb   = 4'h0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = 8'h00;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  wire         ctrl_irq;

  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = 16'h0000;
  wire  [15:0] scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = 12'h000;
  end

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
    .lane0_data     (lane_data[0]),
    .lane0_tag      (lane_tag[0]),
    .lane0_valid    (lane_valid[0]),
    .lane0_marker   (lane_marker[0]),
    .lane1_data     (lane_data[1]),
    .lane1_tag      (lane_tag[1]),
    .lane1_valid    (lane_valid[1]),
    .lane1_marker   (lane_marker[1]),
    .lane2_data     (lane_data[2]),
    .lane2_tag      (lane_tag[2]),
    .lane2_valid    (lane_valid[2]),
    .lane2_marker   (lane_marker[2]),
    .lane3_data     (lane_data[3]),
    .lane3_tag      (lane_tag[3]),
    .lane3_valid    (lane_valid[3]),
    .lane3_marker   (lane_marker[3]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_irq       (ctrl_irq),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // ctrl_clk is core_clk divided by two with rising edges aligned.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    ctrl_clk = ~ctrl_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane_phase(lane));
      forever begin
        lane_clk[lane] = 1'b1;
        #(lane_period(lane) / 2.0);
        lane_clk[lane] = 1'b0;
        #(lane_period(lane) / 2.0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Unknown-value monitor
  // -------------------------------------------------------------------------
  // Sampled mid-cycle on the falling core edge, which never coincides with a
  // rising edge of core_clk or ctrl_clk.
  localparam int SIGNALS = 10;

  logic             checking = 1'b0;
  int               samples  = 0;
  int               unknown  = 0;
  int               unknown_of [SIGNALS];
  real              first_unknown [SIGNALS];
  string            signal_name [SIGNALS];
  logic [SIGNALS-1:0] signal_known;

  initial begin
    signal_name[0] = "s_axil_awready";
    signal_name[1] = "s_axil_wready";
    signal_name[2] = "s_axil_bvalid";
    signal_name[3] = "s_axil_bresp";
    signal_name[4] = "s_axil_arready";
    signal_name[5] = "s_axil_rvalid";
    signal_name[6] = "s_axil_rresp";
    signal_name[7] = "ctrl_irq";
    signal_name[8] = "m_axis_tvalid";
    signal_name[9] = "m_axis_tlast";
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_of[index]    = 0;
      first_unknown[index] = 0.0;
    end
  end

  always_comb begin
    signal_known[0] = !$isunknown(s_axil_awready);
    signal_known[1] = !$isunknown(s_axil_wready);
    signal_known[2] = !$isunknown(s_axil_bvalid);
    signal_known[3] = !$isunknown(s_axil_bresp);
    signal_known[4] = !$isunknown(s_axil_arready);
    signal_known[5] = !$isunknown(s_axil_rvalid);
    signal_known[6] = !$isunknown(s_axil_rresp);
    signal_known[7] = !$isunknown(ctrl_irq);
    signal_known[8] = !$isunknown(m_axis_tvalid);
    signal_known[9] = !$isunknown(m_axis_tlast);
  end

  string phase = "power-up";

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (!signal_known[index]) begin
          if (unknown_of[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("XCHECK unknown %s at %0.3f ns during %s", signal_name[index], $realtime, phase);
          end
          unknown_of[index]++;
          unknown++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane traffic
  // -------------------------------------------------------------------------
  // Each lane sends a marker on a clock of its own, then words of both
  // channels every third clock while traffic is on.
  logic traffic = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_traffic
    int count = 0;

    always @(posedge lane_clk[lane]) begin
      #(LANE_OUTPUT_DELAY);
      lane_valid[lane]  = 1'b0;
      lane_marker[lane] = 1'b0;
      if (traffic) begin
        count++;
        if (count % 200 == 1) begin
          lane_marker[lane] = 1'b1;
        end else if (count % 3 == 0) begin
          lane_valid[lane] = 1'b1;
          lane_tag[lane]   = count[2];
          lane_data[lane]  = 12'(count * 37 + lane * 501);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stream sink
  // -------------------------------------------------------------------------
  always @(posedge core_clk)
    m_axis_tready <= #1.0 ($urandom % 4 != 0);

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------
  // Inputs change 1 ns after a control edge. A handshake that does not come
  // is reported and counted; it is not an unknown value, but the run fails.
  int          handshake_failures = 0;
  logic [31:0] read_data;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge ctrl_clk);
    #1.0;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge ctrl_clk);
      wait_cycles++;
    end while (s_axil_awready !== 1'b1 && wait_cycles < HANDSHAKE_LIMIT);
    #1.0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    while (s_axil_bvalid !== 1'b1 && wait_cycles < HANDSHAKE_LIMIT) begin
      @(posedge ctrl_clk);
      wait_cycles++;
      #1.0;
    end
    @(posedge ctrl_clk);
    #1.0;
    s_axil_bready = 1'b0;
    if (wait_cycles >= HANDSHAKE_LIMIT) begin
      handshake_failures++;
      $display("XCHECK no write handshake at %0.3f ns, address %h", $realtime, address);
    end
  endtask

  task automatic axil_read(input logic [7:0] address);
    int wait_cycles;
    @(posedge ctrl_clk);
    #1.0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge ctrl_clk);
      wait_cycles++;
    end while (s_axil_arready !== 1'b1 && wait_cycles < HANDSHAKE_LIMIT);
    #1.0;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < HANDSHAKE_LIMIT) begin
      @(posedge ctrl_clk);
      wait_cycles++;
      #1.0;
    end
    read_data = s_axil_rdata;
    @(posedge ctrl_clk);
    #1.0;
    s_axil_rready = 1'b0;
    if (wait_cycles >= HANDSHAKE_LIMIT) begin
      handshake_failures++;
      $display("XCHECK no read handshake at %0.3f ns, address %h", $realtime, address);
    end
  endtask

  task automatic register_traffic();
    axil_read(REG_ID);
    $display("XCHECK read ID %h at %0.3f ns", read_data, $realtime);
    axil_write(REG_THRESH, 32'h0000_0040);
    axil_write(REG_IRQ_ENABLE, 32'h0000_01FF);
    axil_write(REG_CTRL, 32'h0000_FF0F);
    axil_write(REG_COMMIT, 32'h0000_0001);
    axil_read(REG_LANE_STATUS);
    axil_read(REG_SLOT);
    axil_read(REG_UNMAPPED);
    axil_write(REG_UNMAPPED, 32'h1234_5678);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge lane_clk[0]);
  endtask

  int powerup_unknown = 0;

  initial begin
    // Power-up: every register unknown, clocks running
    core_cycles(20);
    for (int index = 0; index < SIGNALS; index++)
      powerup_unknown += !signal_known[index];
    $display("XCHECK power-up unknown_signals %0d", powerup_unknown);

    // All resets together with clocks running
    phase = "reset of every domain";
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    core_cycles(16);
    checking = 1'b1;
    lane_cycles(8);

    // Release domain by domain
    phase = "release";
    @(posedge ctrl_clk);
    #2.0;
    ctrl_rst_n = 1'b1;
    core_cycles(5);
    #3.3;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_cycles(1);
      #7.7;
      lane_rst_n[lane] = 1'b1;
    end

    // Idle
    phase = "idle";
    core_cycles(400);

    // Traffic on every port
    phase = "traffic";
    traffic = 1'b1;
    register_traffic();
    core_cycles(300);

    // Core reset alone, with an access in the first control cycle after it
    phase = "core reset";
    #2.1;
    core_rst_n = 1'b0;
    core_cycles(20);
    #1.7;
    core_rst_n = 1'b1;
    phase = "after core reset";
    axil_read(REG_LANE_STATUS);
    core_cycles(200);

    // Control reset alone
    phase = "control reset";
    #5.9;
    ctrl_rst_n = 1'b0;
    core_cycles(20);
    @(posedge ctrl_clk);
    #2.0;
    ctrl_rst_n = 1'b1;
    phase = "after control reset";
    axil_write(REG_COMMIT, 32'h0000_0001);
    register_traffic();
    core_cycles(200);

    // Each lane reset alone
    for (int lane = 0; lane < 4; lane++) begin
      phase = $sformatf("lane %0d reset", lane);
      #13.3;
      lane_rst_n[lane] = 1'b0;
      lane_cycles(3);
      #9.1;
      lane_rst_n[lane] = 1'b1;
      phase = $sformatf("after lane %0d reset", lane);
      axil_read(REG_LANE_STATUS);
      core_cycles(150);
    end

    // A core pulse shorter than a lane period
    phase = "short core reset";
    #3.0;
    core_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    core_cycles(100);

    // Idle again
    phase = "final idle";
    traffic = 1'b0;
    register_traffic();
    core_cycles(400);

    // Verdict
    checking = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("XCHECK signal %-15s unknown_samples %0d", signal_name[index], unknown_of[index]);
    end
    $display("XCHECK samples %0d handshake_failures %0d", samples, handshake_failures);
    $display("FIGURE reset_xcheck_unknown_samples %0d", unknown);
    if (powerup_unknown == 0)
      $display("XCHECK no output was unknown before the first reset, so the simulation is not four-state");
    if (unknown == 0 && handshake_failures == 0 && samples > 0 && powerup_unknown > 0)
      $display("PASS reset_xcheck");
    else
      $display("FAIL reset_xcheck");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------
  initial begin
    #200000.0;
    $display("XCHECK watchdog expired at %0.3f ns during %s", $realtime, phase);
    $display("FIGURE reset_xcheck_unknown_samples %0d", unknown);
    $display("FAIL reset_xcheck");
    $finish;
  end

endmodule
