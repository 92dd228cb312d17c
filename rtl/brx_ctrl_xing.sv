// ---------------------------------------------------------------------------
// brx_ctrl_xing.sv : control and core boundary registers
// ---------------------------------------------------------------------------
module brx_ctrl_xing (
  input  logic            ctrl_clk,
  input  logic            ctrl_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // Register file values, control domain
  input  logic [3:0]      reg_lane_enable,
  input  logic [7:0]      reg_chan_enable,
  input  logic [7:0]      reg_thresh,
  input  logic [7:0][7:0] reg_gain,
  input  logic [3:0]      reg_rs_max_erase,
  input  logic [3:0]      reg_rs_conf_thresh,
  input  logic [7:0]      reg_afc_limit,
  input  logic            reg_commit,

  // Event counts of the last control cycle, control domain
  output logic [1:0]      seen_slot,
  output logic [3:0]      seen_missing,
  output logic [3:0]      seen_missing_lanes,
  output logic [3:0]      seen_late,
  output logic [3:0]      seen_late_lanes,
  output logic [3:0]      seen_gap,
  output logic [1:0]      seen_burst,
  output logic [1:0]      seen_cancel,
  output logic [1:0]      seen_record,
  output logic [1:0]      seen_record_drop,
  output logic [1:0]      seen_golay_fail,
  output logic [1:0]      seen_rs_fail,
  output logic [3:0]      seen_lane_open,

  // Working configuration, core domain
  output logic [3:0]      cfg_lane_enable,
  output logic [7:0]      cfg_chan_enable,
  output logic [7:0]      cfg_thresh,
  output logic [7:0][7:0] cfg_gain,
  output logic [3:0]      cfg_rs_max_erase,
  output logic [3:0]      cfg_rs_conf_thresh,
  output logic [7:0]      cfg_afc_limit,

  // Core events and status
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

  // Every register here is reset synchronously on its own clock, so a reset
  // of one side never changes a value between the other side's edges.

  // -------------------------------------------------------------------------
  // Control phase
  // -------------------------------------------------------------------------
  // phase is high in each core cycle that ends on a control edge. The toggle
  // flips on every control edge, so a core copy that differs from it marks
  // the cycle just after one. While the control side is in reset the toggle
  // stops and phase simply alternates, which keeps the accumulators bounded.
  logic toggle;
  logic toggle_core;
  logic phase;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_core <= 1'b0;
      phase       <= 1'b0;
    end else begin
      toggle_core <= toggle;
      phase       <= (toggle ^ toggle_core) | ~phase;
    end
  end

  // -------------------------------------------------------------------------
  // Working configuration
  // -------------------------------------------------------------------------
  // The gate opens on phase alone and the commit is tested inside, because
  // reg_commit is a control register and must not reach a core gate enable.
  logic phase_load;
  logic phase_clk;
  logic loaded;

  assign phase_load = ~core_rst_n | phase;

  brx_clock_gate u_phase_gate (
    .clk     (core_clk),
    .enable  (phase_load),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge phase_clk) begin
    if (!core_rst_n) begin
      cfg_lane_enable    <= 4'hF;
      cfg_chan_enable    <= 8'hFF;
      cfg_thresh         <= 8'h30;
      cfg_gain           <= {8{8'h20}};
      cfg_rs_max_erase   <= 4'h4;
      cfg_rs_conf_thresh <= 4'h8;
      cfg_afc_limit      <= 8'h5B;
    end else if (reg_commit || !loaded) begin
      cfg_lane_enable    <= reg_lane_enable;
      cfg_chan_enable    <= reg_chan_enable;
      cfg_thresh         <= reg_thresh;
      cfg_gain           <= reg_gain;
      cfg_rs_max_erase   <= reg_rs_max_erase;
      cfg_rs_conf_thresh <= reg_rs_conf_thresh;
      cfg_afc_limit      <= reg_afc_limit;
    end
  end

  // -------------------------------------------------------------------------
  // Event accumulators
  // -------------------------------------------------------------------------
  // Events of the cycle between two control edges wait here and join the
  // events of the cycle that ends on the control edge.
  localparam int SINGLE = 7;
  localparam int VECTOR = 3;

  logic [SINGLE-1:0]           single_event;
  logic [SINGLE-1:0]           single_wait;
  logic [VECTOR-1:0][3:0]      vector_event;
  logic [VECTOR-1:0][3:0]      vector_wait;

  assign single_event = {ev_rs_fail, ev_golay_fail, ev_record_drop, ev_record, ev_cancel, ev_burst, ev_slot};
  assign vector_event = {ev_gap, ev_late, ev_missing};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      single_wait <= '0;
      vector_wait <= '0;
    end else if (phase) begin
      single_wait <= '0;
      vector_wait <= '0;
    end else begin
      single_wait <= single_event;
      vector_wait <= vector_event;
    end
  end

  // -------------------------------------------------------------------------
  // Held counts
  // -------------------------------------------------------------------------
  // Loaded on a control edge and held for the two core cycles up to the next
  logic [SINGLE-1:0][1:0] single_hold;
  logic [VECTOR-1:0][3:0] vector_hold;
  logic [1:0][3:0]        lanes_hold;
  logic [3:0]             open_hold;
  logic [VECTOR-1:0][3:0] vector_sum;

  for (genvar index = 0; index < VECTOR; index++) begin : g_vector_sum
    assign vector_sum[index] = 4'(vector_wait[index][0]) + 4'(vector_wait[index][1])
                             + 4'(vector_wait[index][2]) + 4'(vector_wait[index][3])
                             + 4'(vector_event[index][0]) + 4'(vector_event[index][1])
                             + 4'(vector_event[index][2]) + 4'(vector_event[index][3]);
  end

  always_ff @(posedge phase_clk) begin
    if (!core_rst_n) begin
      single_hold <= '0;
      vector_hold <= '0;
      lanes_hold  <= '0;
    end else begin
      for (int index = 0; index < SINGLE; index++) begin
        single_hold[index] <= 2'(single_wait[index]) + 2'(single_event[index]);
      end
      vector_hold   <= vector_sum;
      lanes_hold[0] <= vector_wait[0] | vector_event[0];
      lanes_hold[1] <= vector_wait[1] | vector_event[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_hold <= '0;
    end else begin
      open_hold <= lane_open;
    end
  end

  // -------------------------------------------------------------------------
  // Control side capture
  // -------------------------------------------------------------------------
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      seen_slot          <= '0;
      seen_burst         <= '0;
      seen_cancel        <= '0;
      seen_record        <= '0;
      seen_record_drop   <= '0;
      seen_golay_fail    <= '0;
      seen_rs_fail       <= '0;
      seen_missing       <= '0;
      seen_late          <= '0;
      seen_gap           <= '0;
      seen_missing_lanes <= '0;
      seen_late_lanes    <= '0;
      seen_lane_open     <= '0;
    end else begin
      seen_slot          <= single_hold[0];
      seen_burst         <= single_hold[1];
      seen_cancel        <= single_hold[2];
      seen_record        <= single_hold[3];
      seen_record_drop   <= single_hold[4];
      seen_golay_fail    <= single_hold[5];
      seen_rs_fail       <= single_hold[6];
      seen_missing       <= vector_hold[0];
      seen_late          <= vector_hold[1];
      seen_gap           <= vector_hold[2];
      seen_missing_lanes <= lanes_hold[0];
      seen_late_lanes    <= lanes_hold[1];
      seen_lane_open     <= open_hold;
    end
  end

endmodule
