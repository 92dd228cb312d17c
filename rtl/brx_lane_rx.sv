// ---------------------------------------------------------------------------
// brx_lane_rx.sv : lane capture and elastic buffer
// ---------------------------------------------------------------------------
module brx_lane_rx
  import brx_pkg::*;
(
  input  logic               lane_clk,
  input  logic               lane_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic [11:0]        lane_data,
  input  logic               lane_tag,
  input  logic               lane_valid,
  input  logic               lane_marker,

  input  logic               lane_enable,
  output logic               rd_valid,
  output logic [ENTRY_W-1:0] rd_entry,
  input  logic               rd_pop,
  output logic               lane_open
);

  localparam int DEPTH = 16;

  // =========================================================================
  // Lane side
  // =========================================================================

  // -------------------------------------------------------------------------
  // Lane reset
  // -------------------------------------------------------------------------
  // The core pin joins before the synchronizer, so a core pulse shorter than
  // a lane period still clears the write side.
  logic lane_side_rst_n;
  logic lane_pins_rst_n;

  assign lane_pins_rst_n = lane_rst_n & core_rst_n;

  brx_reset_sync u_lane_rst_sync (
    .clk       (lane_clk),
    .rst_in_n  (lane_pins_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_side_rst_n)
  );

  // -------------------------------------------------------------------------
  // Capture registers
  // -------------------------------------------------------------------------
  logic [11:0] capture_data;
  logic        capture_tag;
  logic        capture_valid;
  logic        capture_marker;

  always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      capture_data   <= '0;
      capture_tag    <= 1'b0;
      capture_valid  <= 1'b0;
      capture_marker <= 1'b0;
    end else begin
      capture_data   <= lane_data;
      capture_tag    <= lane_tag;
      capture_valid  <= lane_valid;
      capture_marker <= lane_marker;
    end
  end

  // -------------------------------------------------------------------------
  // Core status into the lane domain
  // -------------------------------------------------------------------------
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_lane;
  logic       port_open_lane;

  brx_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (lane_clk),
    .rst_n (lane_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_lane)
  );

  // After a lane reset the core drops lane_open within four core cycles,
  // long before this side leaves reset two lane edges later, so a stale open
  // level from before the reset is never sampled here.
  brx_sync #(.WIDTH(1)) u_open_sync (
    .clk   (lane_clk),
    .rst_n (lane_side_rst_n),
    .d     (lane_open),
    .q     (port_open_lane)
  );

  // -------------------------------------------------------------------------
  // Write control
  // -------------------------------------------------------------------------
  logic       lane_up;
  logic       hunt;
  logic       gap_pending;
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic       full;
  logic       offered;
  logic       accept;
  logic       write;
  logic       drop;

  assign full    = (wr_gray == {~rd_gray_lane[4:3], rd_gray_lane[2:0]});
  assign offered = capture_valid | capture_marker;
  assign accept  = port_open_lane & offered & (capture_marker | ~hunt);
  assign write   = accept & ~full;
  assign drop    = accept & full;

  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      lane_up     <= 1'b0;
      hunt        <= 1'b1;
      gap_pending <= 1'b0;
      wr_bin      <= '0;
      wr_gray     <= '0;
    end else begin
      lane_up <= 1'b1;

      // Discard up to the next marker after any break
      if (!port_open_lane || drop) begin
        hunt <= 1'b1;
      end else if (write && capture_marker) begin
        hunt <= 1'b0;
      end

      if (drop) begin
        gap_pending <= 1'b1;
      end else if (write && capture_marker) begin
        gap_pending <= 1'b0;
      end

      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entry store
  // -------------------------------------------------------------------------
  // Entries are written before the core can see them, so they carry no reset.
  logic [ENTRY_W-1:0]            write_entry;
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [DEPTH-1:0]              entry_clk;

  assign write_entry = {gap_pending, capture_marker, capture_valid, capture_tag, capture_data};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic               entry_write;
    logic [ENTRY_W-1:0] stored;

    assign entry_write = write & (wr_bin[3:0] == 4'(slot));

    brx_clock_gate u_entry_gate (
      .clk     (lane_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= write_entry;
    end

    assign entries[slot] = stored;
  end

  // =========================================================================
  // Core side
  // =========================================================================

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------
  logic core_side_rst_n;

  brx_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // -------------------------------------------------------------------------
  // Lane status into the core domain
  // -------------------------------------------------------------------------
  logic [4:0] wr_gray_core;
  logic       lane_up_core;

  brx_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  brx_sync #(.WIDTH(1)) u_lane_up_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (lane_up),
    .q     (lane_up_core)
  );

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------
  // The head register is one stage behind the pointer synchronizer, while
  // rd_valid is gated by the lane status straight from its synchronizer. A
  // write pointer torn by a lane reset therefore can never be read, even
  // when the two synchronizers resolve a cycle apart.
  logic               core_open;
  logic               enable_core;
  logic [4:0]         rd_bin;
  logic [4:0]         rd_bin_next;
  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_take;
  logic               head_load;

  assign rd_bin_next = rd_bin + 5'd1;
  assign head_take   = head_valid & (rd_pop | ~lane_open);
  assign head_load   = core_open & (rd_gray != wr_gray_core) & (~head_valid | head_take);

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      enable_core <= 1'b0;
      core_open   <= 1'b0;
      lane_open   <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
      head_valid  <= 1'b0;
    end else begin
      enable_core <= lane_enable;
      lane_open   <= enable_core & lane_up_core & core_open;

      // Synchronous clear while the lane side is in reset
      if (!lane_up_core) begin
        core_open  <= 1'b0;
        rd_bin     <= '0;
        rd_gray    <= '0;
        head_valid <= 1'b0;
      end else begin
        core_open <= 1'b1;

        if (head_load) begin
          rd_bin     <= rd_bin_next;
          rd_gray    <= rd_bin_next ^ (rd_bin_next >> 1);
          head_valid <= 1'b1;
        end else if (head_take) begin
          head_valid <= 1'b0;
        end
      end
    end
  end

  // Head entry
  logic head_write;
  logic head_clk;

  assign head_write = lane_up_core & head_load;

  brx_clock_gate u_head_gate (
    .clk     (core_clk),
    .enable  (head_write),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      head_entry <= '0;
    end else begin
      head_entry <= entries[rd_bin[3:0]];
    end
  end

  // A closed or disabled lane drains its entries here and presents none
  assign rd_valid = head_valid & lane_open & lane_up_core;
  assign rd_entry = head_entry;

endmodule
