// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every chain of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 40.0;

  // 64 bits of 0011, then 32 bits holding a single one whose place differs
  // from chain to chain, so a chain that is one register short or long shows.
  localparam int  REPEAT_BITS  = 64;
  localparam int  WALK_BITS    = 32;
  localparam int  PATTERN_BITS = REPEAT_BITS + WALK_BITS;

  function automatic logic pattern_bit(input int chain, input int position);
    if (position < REPEAT_BITS)
      return (position % 4) >= 2;
    return (position - REPEAT_BITS) == ((5 * chain + 3) % WALK_BITS);
  endfunction

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic [15:0] scan_in  = 16'h0000;
  wire  [15:0] scan_out;

  // In shift every domain runs from core_clk and the resets come straight
  // from the pins, which stay released.
  brx_top dut (
    .core_clk       (core_clk),
    .ctrl_clk       (1'b0),
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .core_rst_n     (1'b1),
    .ctrl_rst_n     (1'b1),
    .lane_rst0_n    (1'b1),
    .lane_rst1_n    (1'b1),
    .lane_rst2_n    (1'b1),
    .lane_rst3_n    (1'b1),
    .lane0_data     (12'h000),
    .lane0_tag      (1'b0),
    .lane0_valid    (1'b0),
    .lane0_marker   (1'b0),
    .lane1_data     (12'h000),
    .lane1_tag      (1'b0),
    .lane1_valid    (1'b0),
    .lane1_marker   (1'b0),
    .lane2_data     (12'h000),
    .lane2_tag      (1'b0),
    .lane2_valid    (1'b0),
    .lane2_marker   (1'b0),
    .lane3_data     (12'h000),
    .lane3_tag      (1'b0),
    .lane3_valid    (1'b0),
    .lane3_marker   (1'b0),
    .s_axil_awaddr  (8'h00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'h00),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .ctrl_irq       (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Chain lengths
  // -------------------------------------------------------------------------
  int length [CHAINS];
  int longest;

  initial begin
    int given;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN no +length%0d given", chain);
        $display("FAIL scan_shift");
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // scan_in changes mid-cycle and scan_out is read just before each rising
  // edge. Before edge m, chain i shows the bit that entered at edge
  // m - length[i]; until then it holds the registers' unknown start state.
  int  wrong      [CHAINS];
  int  unknown    [CHAINS];
  int  early      [CHAINS];
  int  first_bad  [CHAINS];

  initial begin
    int   position;
    logic expected;
    int   failed_chains;

    #1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain]     = 0;
      unknown[chain]   = 0;
      early[chain]     = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern_bit(chain, cycle) : 1'b0;
      end
      #(SHIFT_PERIOD / 2.0 - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern_bit(chain, position);
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end else if (position == -1 && !$isunknown(scan_out[chain])) begin
          // A known bit one cycle early means the chain is shorter.
          early[chain]++;
        end
      end

      #1.0;
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
    end

    // Verdict
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && unknown[chain] == 0 && early[chain] == 0) begin
        $display("SCAN chain %0d PASS length %0d", chain, length[chain]);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d FAIL length %0d wrong %0d unknown %0d early %0d first_bad_cycle %0d",
                 chain, length[chain], wrong[chain], unknown[chain], early[chain], first_bad[chain]);
      end
    end
    $display("SCAN shifted %0d cycles, %0d pattern bits per chain", longest + PATTERN_BITS, PATTERN_BITS);
    $display("FIGURE scan_shift_failed_chains %0d", failed_chains);
    if (failed_chains == 0)
      $display("PASS scan_shift");
    else
      $display("FAIL scan_shift");
    $finish;
  end

endmodule
