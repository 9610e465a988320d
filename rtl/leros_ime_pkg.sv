// =============================================================================
// leros_ime_pkg.sv
// Lane count, search geometry and field widths
// =============================================================================

`ifndef LEROS_IME_LANES
`define LEROS_IME_LANES 6
`endif

package leros_ime_pkg;

  // ---------------------------------------------------------------------------
  // Search geometry
  // ---------------------------------------------------------------------------

  // LANES may be set from 6 to 10 with the LEROS_IME_LANES define. GROUPS is
  // the number of candidate groups per candidate row and ROWS the number of
  // candidate rows, chosen so that a search stays within 1,024 cycles.
  localparam int LANES        = `LEROS_IME_LANES;
  localparam int GROUPS       = (32 + LANES - 1) / LANES;
  localparam int ROWS         = (64 / GROUPS < 16) ? 64 / GROUPS : 16;
  localparam int WINDOW_BYTES = LANES + 15;
  localparam int LANE_W       = $clog2(LANES);
  localparam int GROUP_W      = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  localparam int DX_MIN = -16;
  localparam int DX_MAX = 15;
  localparam int DY_MIN = -(ROWS / 2);

  // ---------------------------------------------------------------------------
  // Partitions and tracker
  // ---------------------------------------------------------------------------

  localparam int PARTS = 9;
  localparam int RANKS = 4;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------

  localparam int PIXEL_W     = 8;
  localparam int HALF_ROW_W  = 11;
  localparam int BLOCK_W     = 14;
  localparam int HALF_MB_W   = 15;
  localparam int SAD_W       = 16;
  localparam int COST_W      = 14;
  localparam int COSTED_W    = 17;
  localparam int DX_W        = 5;
  localparam int DY_W        = 5;
  localparam int LANE_DX_W   = 6;
  localparam int VECTOR_W    = 10;
  localparam int PEL_PAIR_W  = DX_W + DY_W;
  localparam int ENTRY_W     = 41;
  localparam int MB_COUNT_W  = 10;
  localparam int STRIP_W     = 8;

  // Clock cycles from a cost request to the cost at the lanes
  localparam int COST_LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------

  localparam logic [7:0] LAYOUT_REVISION = 8'd4;

endpackage
