// ============================================================================
// xcheck_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;
  import msched_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                                    clk;
  logic                                    ring_clk;
  logic                                    rst_n;
  logic                                    ring_rst_n;
  logic [NUM_MODULES-1:0]                  rpt_valid;
  logic [NUM_MODULES-1:0]                  rpt_sof;
  logic [NUM_MODULES*REPORT_WORD_BITS-1:0] rpt_data;
  logic [NUM_MODULES-1:0]                  gnt_valid;
  logic [NUM_MODULES-1:0]                  gnt_sof;
  logic [NUM_MODULES*GRANT_WORD_BITS-1:0]  gnt_data;
  logic                                    ring_in_valid;
  logic [7:0]                              ring_in_data;
  logic                                    ring_out_valid;
  logic [7:0]                              ring_out_data;
  logic                                    test_mode;
  logic                                    scan_en;
  logic [SCAN_CHAINS-1:0]                  scan_in;
  logic                                    scan_clk0_out;
  logic [SCAN_CHAINS-1:0]                  scan_out;
  logic                                    scan_clk3_out;

  msched_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_sof        (rpt_sof),
    .rpt_data       (rpt_data),
    .gnt_valid      (gnt_valid),
    .gnt_sof        (gnt_sof),
    .gnt_data       (gnt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_clk0_out  (scan_clk0_out),
    .scan_out       (scan_out),
    .scan_clk3_out  (scan_clk3_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CLK_HALF_NS  = 0.5555;
  localparam real RING_HALF_NS = 5.0;
  localparam int  CORE_RESET   = 8;
  localparam int  RING_RESET   = 6;
  localparam int  SLOTS        = 14;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // Offset keeps the ring edges away from the core edges
  initial begin
    ring_clk = 1'b0;
    #0.55;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_edges;
  int ring_edges;
  int failures;
  int messages;
  int ring_bytes;

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  // Reset is sampled low from the first edge, so outputs launched from the
  // fourth edge on are judged.
  always @(negedge clk) begin
    if (core_edges >= 4) begin
      if (gnt_sof[0] === 1'b1) messages = messages + 1;
      if ($isunknown({gnt_valid, gnt_sof, scan_clk0_out, scan_clk3_out})) begin
        failures = failures + 1;
        if (failures <= 20) $display("clk cycle %0d: control output unknown (gnt_valid %b gnt_sof %b scan_clk0_out %b scan_clk3_out %b)",
                 core_edges, gnt_valid, gnt_sof, scan_clk0_out, scan_clk3_out);
      end
      for (int i = 0; i < NUM_MODULES; i++) begin
        if (gnt_valid[i] !== 1'b1 && $isunknown(gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS])) begin
          failures = failures + 1;
          if (failures <= 20) $display("clk cycle %0d: gnt_data of IM %0d unknown with gnt_valid %b", core_edges, i, gnt_valid[i]);
        end
      end
    end
  end

  // Tiles take the ring reset one edge after the top
  always @(negedge ring_clk) begin
    if (ring_edges >= 5) begin
      if (ring_out_valid === 1'b1) ring_bytes = ring_bytes + 1;
      if ($isunknown(ring_out_valid)) begin
        failures = failures + 1;
        if (failures <= 20) $display("ring_clk cycle %0d: ring_out_valid unknown", ring_edges);
      end
      if (ring_out_valid !== 1'b1 && $isunknown(ring_out_data)) begin
        failures = failures + 1;
        if (failures <= 20) $display("ring_clk cycle %0d: ring_out_data unknown with ring_out_valid %b", ring_edges, ring_out_valid);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Read of the top ID, write and read back of SCRATCH
  localparam logic [95:0] FRAMES = {8'h00, 8'h00, 8'h00, 8'h00,
                                     8'h80, 8'h03, 8'h34, 8'h12,
                                     8'h00, 8'h03, 8'h00, 8'h00};

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    for (int k = 0; k < 12; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = FRAMES[95 - 8*k -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  end

  // Idle slots carry unknown data with valid low, the middle slots carry
  // framed reports.
  initial begin
    core_edges = 0;
    ring_edges = 0;
    failures   = 0;
    messages   = 0;
    ring_bytes = 0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 'x;
    rpt_valid  = '0;
    rpt_sof    = '0;
    rpt_data   = 'x;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
        if (slot >= 4 && slot < 10) begin
          rpt_valid = '1;
          rpt_sof   = (phase == 0) ? '1 : '0;
          for (int w = 0; w < NUM_MODULES * REPORT_WORD_BITS / 32; w++) rpt_data[32*w +: 32] = $urandom;
        end else begin
          rpt_valid = '0;
          rpt_sof   = '0;
          rpt_data  = 'x;
        end
        @(negedge clk);
      end
    end

    // Outputs that never moved were not exercised
    if (messages == 0 || ring_bytes == 0) begin
      failures = failures + 1;
      $display("no grant message (%0d) or ring byte (%0d) seen after reset", messages, ring_bytes);
    end

    if (failures == 0) begin
      $display("PASS: no unknown control output in %0d clk cycles, %0d grant messages and %0d ring bytes",
               core_edges, messages, ring_bytes);
      $finish;
    end
    $display("FAIL: %0d unknown output sample(s)", failures);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
