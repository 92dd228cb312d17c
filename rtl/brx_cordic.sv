// ---------------------------------------------------------------------------
// brx_cordic.sv : pipelined vectoring CORDIC, phase and magnitude
// ---------------------------------------------------------------------------
module brx_cordic #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [13:0]      in_x,
  input  logic [13:0]      in_y,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [11:0]      out_phase,
  output logic [11:0]      out_mag,
  output logic [TAG_W-1:0] out_tag
);

  // -------------------------------------------------------------------------
  // Angle table
  // -------------------------------------------------------------------------
  // Angles are held with two guard bits, 16,384 units per turn.
  localparam int STAGES = 10;

  localparam logic [13:0] ATAN [STAGES] = '{
    14'd2048, 14'd1209, 14'd639, 14'd324, 14'd163,
    14'd81,   14'd41,   14'd20,  14'd10,  14'd5
  };

  // After stage i the residual angle is within atan(2^-i), so y needs a bit
  // less at every stage.
  localparam int Y_W [STAGES+1] = '{16, 15, 15, 14, 13, 12, 11, 10, 9, 8, 8};

  // Half turn for the left half-plane, plus half an output unit so that
  // dropping the guard bits rounds to nearest.
  localparam logic [13:0] Z_LEFT  = 14'd8194;
  localparam logic [13:0] Z_RIGHT = 14'd2;

  // -------------------------------------------------------------------------
  // Micro-rotations, one per stage
  // -------------------------------------------------------------------------
  // The first stage also turns a vector in the left half-plane by a half
  // turn. It uses the one's complement, which is off by one unit and needs
  // no carry chain ahead of the first add. x never falls after that, so it
  // is kept unsigned.
  logic [14:0]      stage_x     [STAGES+1];
  logic [15:0]      stage_y     [STAGES+1];
  logic [13:0]      stage_z     [STAGES+1];
  logic             stage_valid [STAGES+1];
  logic [TAG_W-1:0] stage_tag   [STAGES+1];

  logic in_left;

  assign in_left        = in_x[13];
  assign stage_x[0]     = {1'b0, in_left ? ~in_x : in_x};
  assign stage_y[0]     = {{2{in_y[13] ^ in_left}}, in_left ? ~in_y : in_y};
  assign stage_z[0]     = in_left ? Z_LEFT : Z_RIGHT;
  assign stage_valid[0] = in_valid;
  assign stage_tag[0]   = in_tag;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam int W = Y_W[i+1];

    logic [14:0]  y_shift;
    logic [14:0]  x_shift;
    logic         y_positive;
    logic [W-1:0] y_next;

    assign y_shift    = 15'($signed(stage_y[i]) >>> i);
    assign x_shift    = stage_x[i] >> i;
    assign y_positive = !stage_y[i][15];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[i+1] <= 1'b0;
        stage_tag[i+1]   <= '0;
        stage_x[i+1]     <= '0;
        y_next           <= '0;
        stage_z[i+1]     <= '0;
      end else begin
        stage_valid[i+1] <= stage_valid[i];
        stage_tag[i+1]   <= stage_tag[i];
        if (y_positive) begin
          stage_x[i+1] <= stage_x[i] + y_shift;
          y_next       <= W'(stage_y[i] - {1'b0, x_shift});
          stage_z[i+1] <= stage_z[i] + ATAN[i];
        end else begin
          stage_x[i+1] <= stage_x[i] - y_shift;
          y_next       <= W'(stage_y[i] + {1'b0, x_shift});
          stage_z[i+1] <= stage_z[i] - ATAN[i];
        end
      end
    end

    assign stage_y[i+1] = {{(16 - W){y_next[W-1]}}, y_next};
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign out_valid = stage_valid[STAGES];
  assign out_tag   = stage_tag[STAGES];
  assign out_phase = stage_z[STAGES][13:2];
  // The magnitude carries the CORDIC gain of 1.647 and leaves in units of 8.
  assign out_mag   = stage_x[STAGES][14:3];

endmodule
