// ============================================================================
// msched_tile.sv : 16x16 port-matching tile
// ============================================================================

module msched_tile
  import msched_pkg::*;
(
  // Clocks and resets
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        srst_n,
  input  logic                        ring_srst_n,

  // Slot and port weights from the top
  input  logic                        slot_start,
  input  logic                        wld_valid,
  input  logic [3:0]                  wld_word,
  input  logic [REPORT_WORD_BITS-1:0] wld_data,
  input  logic                        wld_drop,

  // Port-match result
  output logic                        pm_valid,
  output logic [PORTS-1:0]            pm_match,
  output logic [PORTS*PORT_BITS-1:0]  pm_port,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

endmodule
