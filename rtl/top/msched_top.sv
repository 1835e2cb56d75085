// ============================================================================
// msched_top.sv : 128-port module-first crossbar scheduler
// ============================================================================

module msched_top
  import msched_pkg::*;
(
  // Clocks and resets
  input  logic                                    clk,
  input  logic                                    ring_clk,
  input  logic                                    rst_n,
  input  logic                                    ring_rst_n,

  // Report streams
  input  logic [NUM_MODULES-1:0]                  rpt_valid,
  input  logic [NUM_MODULES-1:0]                  rpt_sof,
  input  logic [NUM_MODULES*REPORT_WORD_BITS-1:0] rpt_data,

  // Grant streams
  output logic [NUM_MODULES-1:0]                  gnt_valid,
  output logic [NUM_MODULES-1:0]                  gnt_sof,
  output logic [NUM_MODULES*GRANT_WORD_BITS-1:0]  gnt_data,

  // Register ring
  input  logic                                    ring_in_valid,
  input  logic [7:0]                              ring_in_data,
  output logic                                    ring_out_valid,
  output logic [7:0]                              ring_out_data,

  // Test
  input  logic                                    test_mode,
  input  logic                                    scan_en,
  input  logic [SCAN_CHAINS-1:0]                  scan_in,
  output logic                                    scan_clk0_out,
  output logic [SCAN_CHAINS-1:0]                  scan_out,
  output logic                                    scan_clk3_out
);

endmodule
