// ---------------------------------------------------------------------------
// brx_out_queue.sv : record queue and AXI4-Stream master
// ---------------------------------------------------------------------------
module brx_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Record words from the frame assembler
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic [8:0]  free,

  // AXI4-Stream master
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  // -------------------------------------------------------------------------
  // Queue macro
  // -------------------------------------------------------------------------
  logic [7:0]  wr_addr;
  logic [7:0]  rd_addr;
  logic        rd_en;
  logic [31:0] rd_data;
  logic [8:0]  stored;

  brx_queue_sram u_queue_sram (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // Addresses
  logic wr_addr_clk;
  logic rd_addr_clk;

  brx_clock_gate u_wr_addr_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (wr_addr_clk)
  );

  always_ff @(posedge wr_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= wr_addr + 8'd1;
    end
  end

  brx_clock_gate u_rd_addr_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (rd_addr_clk)
  );

  always_ff @(posedge rd_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else begin
      rd_addr <= rd_addr + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + 9'(wr_valid) - 9'(rd_en);
    end
  end

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------
  // The macro output is registered before any logic. A read is issued only
  // when the output buffer is sure to have room for it, counting the read in
  // flight and the capture register, so tready never reaches the macro.
  localparam int BUFFER = 4;

  logic                    read_pending;
  logic                    capture_valid;
  logic [31:0]             capture;
  logic [BUFFER-1:0]       slot_valid;
  logic [BUFFER-1:0][31:0] slot_data;
  logic [BUFFER-1:0]       slot_last;
  logic                    room;
  logic                    pop;
  logic                    pop_seen;
  logic [4:0]              record_left;
  logic                    capture_last;

  always_comb begin
    if (read_pending && capture_valid) begin
      room = !slot_valid[BUFFER-3];
    end else if (read_pending || capture_valid) begin
      room = !slot_valid[BUFFER-2];
    end else begin
      room = !slot_valid[BUFFER-1];
    end
  end

  assign rd_en = (stored != 9'd0) && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
      capture       <= '0;
    end else begin
      read_pending  <= rd_en;
      capture_valid <= read_pending;
      capture       <= rd_data;
    end
  end

  // -------------------------------------------------------------------------
  // Record framing
  // -------------------------------------------------------------------------
  // Word 0 of a record gives its class: 19 words for class 3, else 3.
  assign capture_last = record_left == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_left <= '0;
    end else if (capture_valid) begin
      if (record_left == 5'd0) begin
        record_left <= (capture[31:30] == 2'd3) ? 5'd18 : 5'd2;
      end else begin
        record_left <= record_left - 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output buffer
  // -------------------------------------------------------------------------
  // Slot 0 drives the stream pins. m_axis_tready only selects between
  // holding, shifting and loading these slots.
  logic [BUFFER-1:0]       shift_valid;
  logic [BUFFER-1:0]       load;

  assign pop = slot_valid[0] && m_axis_tready;

  always_comb begin
    for (int j = 0; j < BUFFER; j++) begin
      if (pop && j < BUFFER - 1) begin
        shift_valid[j] = slot_valid[j + 1];
      end else if (pop) begin
        shift_valid[j] = 1'b0;
      end else begin
        shift_valid[j] = slot_valid[j];
      end
    end
    load[0] = capture_valid && !shift_valid[0];
    for (int j = 1; j < BUFFER; j++) begin
      load[j] = capture_valid && !shift_valid[j] && shift_valid[j - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < BUFFER; j++) begin
        slot_valid[j] <= shift_valid[j] || load[j];
      end
    end
  end

  // Slot registers
  for (genvar j = 0; j < BUFFER; j++) begin : g_slot
    logic        slot_change;
    logic        slot_clk;
    logic [31:0] next_data;
    logic        next_last;
    logic [31:0] data;
    logic        last;

    if (j < BUFFER - 1) begin : g_shift
      assign slot_change = load[j] | pop;
      assign next_data   = load[j] ? capture : slot_data[j + 1];
      assign next_last   = load[j] ? capture_last : slot_last[j + 1];
    end else begin : g_end
      assign slot_change = load[j];
      assign next_data   = capture;
      assign next_last   = capture_last;
    end

    brx_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_change),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= next_data;
        last <= next_last;
      end
    end

    assign slot_data[j] = data;
    assign slot_last[j] = last;
  end

  assign m_axis_tvalid = slot_valid[0];
  assign m_axis_tdata  = slot_data[0];
  assign m_axis_tlast  = slot_last[0];

  // -------------------------------------------------------------------------
  // Free words
  // -------------------------------------------------------------------------
  // A word stays counted until the cycle after its transfer, so the count
  // covers the macro and the read pipeline together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
      free     <= 9'd256;
    end else begin
      pop_seen <= pop;
      free     <= free - 9'(wr_valid) + 9'(pop_seen);
    end
  end

endmodule
