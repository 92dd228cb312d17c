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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      rd_addr <= '0;
      stored  <= '0;
    end else begin
      if (wr_valid) begin
        wr_addr <= wr_addr + 8'd1;
      end
      if (rd_en) begin
        rd_addr <= rd_addr + 8'd1;
      end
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
  logic [BUFFER-1:0][31:0] shift_data;
  logic [BUFFER-1:0]       shift_last;
  logic [BUFFER-1:0]       load;

  assign pop = slot_valid[0] && m_axis_tready;

  always_comb begin
    for (int j = 0; j < BUFFER; j++) begin
      if (pop && j < BUFFER - 1) begin
        shift_valid[j] = slot_valid[j + 1];
        shift_data[j]  = slot_data[j + 1];
        shift_last[j]  = slot_last[j + 1];
      end else if (pop) begin
        shift_valid[j] = 1'b0;
        shift_data[j]  = slot_data[j];
        shift_last[j]  = slot_last[j];
      end else begin
        shift_valid[j] = slot_valid[j];
        shift_data[j]  = slot_data[j];
        shift_last[j]  = slot_last[j];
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
      slot_data  <= '0;
      slot_last  <= '0;
    end else begin
      for (int j = 0; j < BUFFER; j++) begin
        slot_valid[j] <= shift_valid[j] || load[j];
        slot_data[j]  <= load[j] ? capture : shift_data[j];
        slot_last[j]  <= load[j] ? capture_last : shift_last[j];
      end
    end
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
