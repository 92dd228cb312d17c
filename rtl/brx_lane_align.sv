// ---------------------------------------------------------------------------
// brx_lane_align.sv : slot marker alignment and lane drain
// ---------------------------------------------------------------------------
module brx_lane_align
  import brx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             lane_enable,
  input  logic [LANES-1:0]             lane_open,
  input  logic [LANES-1:0]             rd_valid,
  input  logic [LANES-1:0][ENTRY_W-1:0] rd_entry,
  output logic [LANES-1:0]             rd_pop,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [1:0]                   out_lane,
  output logic [ENTRY_W-1:0]           out_entry,

  output logic                         slot_marker,
  output logic [LANES-1:0]             ev_missing,
  output logic [LANES-1:0]             ev_late
);

  // 50 us window and 2 ms late interval at 115 MHz
  localparam int WINDOW_CYCLES = 5750;
  localparam int LATE_CYCLES   = 230000;
  localparam int AGE_W         = $clog2(LATE_CYCLES);

  // A lane with a running clock opens at most three lane periods and five
  // core cycles (206 ns) after the core reset ends. A lane that opens within
  // 128 core cycles (1.11 us) of it was reopened by the core reset.
  localparam int REOPEN_CYCLES = 128;
  localparam int REOPEN_W      = $clog2(REOPEN_CYCLES) + 1;

  // -------------------------------------------------------------------------
  // Marker classification
  // -------------------------------------------------------------------------
  logic [LANES-1:0] taking_part;
  logic [LANES-1:0] member;
  logic [LANES-1:0] reopened;
  logic [LANES-1:0] waited;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] held;
  logic [LANES-1:0] passed;
  logic [LANES-1:0] missed;
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] late_now;
  logic [LANES-1:0] rejoin_now;
  logic [LANES-1:0] joining;
  logic [LANES-1:0] held_now;
  logic [LANES-1:0] absent;
  logic             window_open;
  logic             started;
  logic [REOPEN_W-1:0] reopen_count;
  logic             reopen_span;
  logic             recent;
  logic             skew_span;
  logic [AGE_W-1:0] age;
  logic             opening;
  logic             window_live;
  logic             timeout;
  logic             release_now;

  assign taking_part = lane_enable & lane_open;

  // Until the first window is released, a lane is waited for if the core
  // reset reopened it and it has not closed since. Any other lane that opens
  // is waited for only from the marker with which it rejoins. Markers that
  // reach its pins before the lane side sees the port open are discarded
  // there, and a reset flushes a held marker, so until then the lane may
  // have no marker to present.
  assign reopen_span = ~reopen_count[REOPEN_W-1] & ~started;
  assign waited      = taking_part & (member | reopened);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_marker[lane] = rd_valid[lane] & rd_entry[lane][ENTRY_MARKER];
  end

  // A rejoining marker within the window length after the last window
  // opened belongs to that window's slot
  assign skew_span = recent & (age < AGE_W'(WINDOW_CYCLES));

  // A marker with neither flag has just reached the head
  assign fresh    = taking_part & head_marker & ~held & ~passed;
  assign late_now   = fresh & missed & {LANES{~window_open & recent}};
  assign rejoin_now = fresh & ~member & ~missed & {LANES{~window_open & skew_span}};
  assign joining    = fresh & ~late_now & ~rejoin_now;

  assign opening     = ~window_open & (|joining);
  assign window_live = window_open | opening;
  assign held_now    = (held & taking_part) | joining;
  assign absent      = waited & ~held_now;
  assign timeout     = window_open & (age == AGE_W'(WINDOW_CYCLES - 1));
  assign release_now = window_live & (~(|absent) | timeout);

  // -------------------------------------------------------------------------
  // Window state
  // -------------------------------------------------------------------------
  logic [LANES-1:0] popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      started     <= 1'b0;
      member      <= '0;
      reopened    <= '0;
      held        <= '0;
      passed      <= '0;
      missed      <= '0;
      slot_marker <= 1'b0;
      ev_missing  <= '0;
      ev_late     <= '0;
    end else begin
      window_open <= window_live & ~release_now;

      if (release_now) begin
        started <= 1'b1;
      end

      member   <= taking_part & (member | fresh | (waited & {LANES{release_now}}));
      reopened <= taking_part & (reopened | {LANES{reopen_span}});

      // Only a lane counted missing by the last window can be late
      if (opening) begin
        missed <= '0;
      end else if (release_now) begin
        missed <= absent;
      end else begin
        missed <= missed & taking_part & ~late_now;
      end

      if (release_now) begin
        held <= '0;
      end else begin
        held <= held_now;
      end

      // Released, late and rejoining markers drain like words
      passed <= (passed & taking_part & ~popped) | late_now | rejoin_now |
                (held_now & {LANES{release_now}});

      slot_marker <= release_now;
      ev_missing  <= absent & {LANES{release_now}};
      ev_late     <= late_now;
    end
  end

  // Core cycles since the core reset, up to the reopening span
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reopen_count <= '0;
    end else if (!reopen_count[REOPEN_W-1]) begin
      reopen_count <= reopen_count + REOPEN_W'(1);
    end
  end

  // Age since the last window opened, up to the late interval
  logic age_load;
  logic age_clk;

  assign age_load = opening | recent;

  brx_clock_gate u_age_gate (
    .clk     (clk),
    .enable  (age_load),
    .scan_en (scan_en),
    .gclk    (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= 1'b0;
      age    <= '0;
    end else if (opening) begin
      recent <= 1'b1;
      age    <= '0;
    end else begin
      recent <= (age != AGE_W'(LATE_CYCLES - 1));
      age    <= age + AGE_W'(1);
    end
  end

  // -------------------------------------------------------------------------
  // Round robin drain
  // -------------------------------------------------------------------------
  logic [LANES-1:0] drainable;
  logic [1:0]       last_lane;
  logic [1:0]       grant_lane;
  logic             grant_any;
  logic             take;

  assign drainable = taking_part & rd_valid & (~head_marker | passed);

  always_comb begin
    grant_any  = 1'b0;
    grant_lane = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      if (!grant_any && drainable[2'(last_lane + 2'(step))]) begin
        grant_any  = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  assign take = grant_any & out_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    assign popped[lane] = take & (grant_lane == 2'(lane));
  end

  assign rd_pop = popped;

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------
  logic output_load;
  logic output_clk;

  assign output_load = out_ready & grant_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= grant_any;
    end
  end

  brx_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      out_lane  <= '0;
      out_entry <= '0;
    end else begin
      last_lane <= grant_lane;
      out_lane  <= grant_lane;
      out_entry <= rd_entry[grant_lane];
    end
  end

endmodule
