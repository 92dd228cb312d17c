// ---------------------------------------------------------------------------
// brx_pkg.sv : shared sizes and record fields of the receiver
// ---------------------------------------------------------------------------
package brx_pkg;

  // Sizing
  localparam int CORR_TAPS    = 4;
  localparam int LANES        = 4;
  localparam int CHANNELS     = 8;

  // Sample and index widths
  localparam int SAMPLE_W     = 12;
  localparam int INDEX_W      = 16;
  localparam int RING_ADDR_W  = 9;
  localparam int PHASE_W      = 12;

  // Lane buffer entry: {gap, marker, valid, tag, data[11:0]}
  localparam int ENTRY_W      = 16;
  localparam int ENTRY_GAP    = 15;
  localparam int ENTRY_MARKER = 14;
  localparam int ENTRY_VALID  = 13;
  localparam int ENTRY_TAG    = 12;

  // Burst classes as carried in records
  localparam logic [1:0] CLASS_M_S1     = 2'd0;
  localparam logic [1:0] CLASS_M_S1STAR = 2'd1;
  localparam logic [1:0] CLASS_M_S2STAR = 2'd2;
  localparam logic [1:0] CLASS_VD_S2    = 2'd3;

  // Symbols after the sync
  localparam int M_SYMBOLS    = 16;
  localparam int VD_SYMBOLS   = 200;

  // Record lengths in stream words
  localparam int M_RECORD_WORDS  = 3;
  localparam int VD_RECORD_WORDS = 19;

endpackage
