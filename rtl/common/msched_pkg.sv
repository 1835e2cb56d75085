// ============================================================================
// msched_pkg.sv : scheduler sizes shared by top and tile
// ============================================================================

package msched_pkg;

  // Module and port counts
  localparam int NUM_MODULES       = 8;
  localparam int PORTS             = 16;
  localparam int PORT_BITS         = 4;
  localparam int MODULE_BITS       = 3;

  // Weights
  localparam int WEIGHT_BITS       = 6;
  localparam int SUM_BITS          = 10;

  // Slot and report framing
  localparam int SLOT_CYCLES       = 18;
  localparam int PHASE_BITS        = 5;
  localparam int REPORT_WORD_BITS  = 128;
  localparam int MODULE_WORDS      = 6;
  localparam int PORT_WORDS        = 12;
  localparam int GRANT_WORD_BITS   = 64;
  localparam int GRANT_PHASE       = 4;

  // Matching depth
  localparam int MATCHES_IN_FLIGHT = 1;
  localparam int PORT_ITERATIONS   = 4 * MATCHES_IN_FLIGHT;
  localparam int MODULE_ITERATIONS = 8;
  localparam int GRANT_DELAY_SLOTS = MATCHES_IN_FLIGHT + 2;

  // Scan
  localparam int SCAN_CHAINS       = 12;

  // Register ring
  localparam int RING_NODES        = 9;
  localparam logic [15:0] TOP_ID   = 16'h5C00 + 16'(MATCHES_IN_FLIGHT);
  localparam logic [15:0] TILE_ID  = 16'h5C10 + 16'(MATCHES_IN_FLIGHT);

endpackage
