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

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic [3:0] group_clk;
  logic       core_clk;
  logic       top_ring_clk;
  logic       srst_n;
  logic       ring_srst_n;

  clk_gen u_clk_gen (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .scan_clk0_out (scan_clk0_out),
    .scan_clk3_out (scan_clk3_out)
  );

  assign core_clk = group_clk[0];

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (top_ring_clk)
  );

  rst_sync u_rst_sync_core (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  rst_sync u_rst_sync_ring (
    .clk    (top_ring_clk),
    .rst_n  (ring_rst_n),
    .srst_n (ring_srst_n)
  );

  // ==========================================================================
  // Slot timer
  // ==========================================================================

  logic [PHASE_BITS-1:0] phase;
  logic [15:0]           slot_count;
  logic                  slot_start;

  slot_timer u_slot_timer (
    .clk        (core_clk),
    .srst_n     (srst_n),
    .phase      (phase),
    .slot_count (slot_count),
    .slot_start (slot_start)
  );

  // ==========================================================================
  // Report receivers and grant formatters
  // ==========================================================================

  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][SUM_BITS-1:0] module_sum;
  logic [NUM_MODULES-1:0]                                module_clean;
  logic [NUM_MODULES-1:0]                                module_reject;
  logic [NUM_MODULES-1:0][15:0]                          error_count;

  logic [NUM_MODULES-1:0]                                wld_valid;
  logic [NUM_MODULES-1:0][3:0]                           wld_word;
  logic [NUM_MODULES-1:0][REPORT_WORD_BITS-1:0]          wld_data;
  logic [NUM_MODULES-1:0]                                wld_drop;

  logic [NUM_MODULES-1:0]                                pm_valid;
  logic [NUM_MODULES-1:0][PORTS-1:0]                     pm_match;
  logic [NUM_MODULES-1:0][PORTS*PORT_BITS-1:0]           pm_port;

  logic [NUM_MODULES-1:0]                                grant_valid;
  logic [NUM_MODULES-1:0][MODULE_BITS-1:0]               grant_om;
  logic [NUM_MODULES-1:0]                                im_enabled;

  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_module

    rpt_rx u_rpt_rx (
      .clk           (core_clk),
      .srst_n        (srst_n),
      .phase         (phase),
      .rpt_valid     (rpt_valid[im]),
      .rpt_sof       (rpt_sof[im]),
      .rpt_data      (rpt_data[REPORT_WORD_BITS*im+:REPORT_WORD_BITS]),
      .module_sum    (module_sum[im]),
      .module_clean  (module_clean[im]),
      .module_reject (module_reject[im]),
      .wld_valid     (wld_valid[im]),
      .wld_word      (wld_word[im]),
      .wld_data      (wld_data[im]),
      .wld_drop      (wld_drop[im]),
      .module_errors (error_count[im][7:0]),
      .port_errors   (error_count[im][15:8])
    );

    gnt_fmt u_gnt_fmt (
      .clk             (core_clk),
      .srst_n          (srst_n),
      .phase           (phase),
      .sequence_number (slot_count[7:0]),
      .grant_valid     (grant_valid[im]),
      .grant_om        (grant_om[im]),
      .im_enabled      (im_enabled[im]),
      .module_reject   (module_reject[im]),
      .wld_drop        (wld_drop[im]),
      .pm_valid        (pm_valid[im]),
      .pm_match        (pm_match[im]),
      .pm_port         (pm_port[im]),
      .gnt_valid       (gnt_valid[im]),
      .gnt_sof         (gnt_sof[im]),
      .gnt_data        (gnt_data[GRANT_WORD_BITS*im+:GRANT_WORD_BITS])
    );

  end

  // ==========================================================================
  // Module match
  // ==========================================================================

  logic                   match_enable;
  logic [NUM_MODULES-1:0] im_enable;

  mod_match u_mod_match (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .phase        (phase),
    .tie_order    (slot_count[MODULE_BITS-1:0]),
    .module_sum   (module_sum),
    .module_clean (module_clean),
    .match_enable (match_enable),
    .im_enable    (im_enable),
    .grant_valid  (grant_valid),
    .grant_om     (grant_om),
    .im_enabled   (im_enabled)
  );

  // ==========================================================================
  // Register ring node 0
  // ==========================================================================

  logic        node_out_valid;
  logic [7:0]  node_out_data;
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_node u_ring_node (
    .clk       (top_ring_clk),
    .srst_n    (ring_srst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (node_out_valid),
    .out_data  (node_out_data),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  top_csr u_top_csr (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .phase        (phase),
    .slot_count   (slot_count),
    .error_count  (error_count),
    .match_enable (match_enable),
    .im_enable    (im_enable),
    .ring_clk     (top_ring_clk),
    .ring_srst_n  (ring_srst_n),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Ring order: node 0, then tiles 0, 4, 1, 5, 2, 6, 3, 7
  logic [NUM_MODULES-1:0]      tile_ring_valid;
  logic [NUM_MODULES-1:0][7:0] tile_ring_data;

  // Scan chains: tiles 0 and 4 on group 0, then a lockup latch into each
  // later group
  logic [SCAN_CHAINS-1:0] tile0_scan_out;
  logic [SCAN_CHAINS-1:0] tile4_scan_out;
  logic [SCAN_CHAINS-1:0] tile1_scan_in;
  logic [SCAN_CHAINS-1:0] tile1_scan_out;
  logic [SCAN_CHAINS-1:0] tile5_scan_out;
  logic [SCAN_CHAINS-1:0] tile2_scan_in;
  logic [SCAN_CHAINS-1:0] tile2_scan_out;
  logic [SCAN_CHAINS-1:0] tile6_scan_out;
  logic [SCAN_CHAINS-1:0] tile3_scan_in;
  logic [SCAN_CHAINS-1:0] tile3_scan_out;

  msched_tile u_tile0 (
    .clk            (group_clk[0]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[0]),
    .wld_word       (wld_word[0]),
    .wld_data       (wld_data[0]),
    .wld_drop       (wld_drop[0]),
    .pm_valid       (pm_valid[0]),
    .pm_match       (pm_match[0]),
    .pm_port        (pm_port[0]),
    .ring_in_valid  (node_out_valid),
    .ring_in_data   (node_out_data),
    .ring_out_valid (tile_ring_valid[0]),
    .ring_out_data  (tile_ring_data[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (tile0_scan_out)
  );

  msched_tile u_tile4 (
    .clk            (group_clk[0]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[4]),
    .wld_word       (wld_word[4]),
    .wld_data       (wld_data[4]),
    .wld_drop       (wld_drop[4]),
    .pm_valid       (pm_valid[4]),
    .pm_match       (pm_match[4]),
    .pm_port        (pm_port[4]),
    .ring_in_valid  (tile_ring_valid[0]),
    .ring_in_data   (tile_ring_data[0]),
    .ring_out_valid (tile_ring_valid[4]),
    .ring_out_data  (tile_ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile0_scan_out),
    .scan_out       (tile4_scan_out)
  );

  msched_tile u_tile1 (
    .clk            (group_clk[1]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[1]),
    .wld_word       (wld_word[1]),
    .wld_data       (wld_data[1]),
    .wld_drop       (wld_drop[1]),
    .pm_valid       (pm_valid[1]),
    .pm_match       (pm_match[1]),
    .pm_port        (pm_port[1]),
    .ring_in_valid  (tile_ring_valid[4]),
    .ring_in_data   (tile_ring_data[4]),
    .ring_out_valid (tile_ring_valid[1]),
    .ring_out_data  (tile_ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile1_scan_in),
    .scan_out       (tile1_scan_out)
  );

  msched_tile u_tile5 (
    .clk            (group_clk[1]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[5]),
    .wld_word       (wld_word[5]),
    .wld_data       (wld_data[5]),
    .wld_drop       (wld_drop[5]),
    .pm_valid       (pm_valid[5]),
    .pm_match       (pm_match[5]),
    .pm_port        (pm_port[5]),
    .ring_in_valid  (tile_ring_valid[1]),
    .ring_in_data   (tile_ring_data[1]),
    .ring_out_valid (tile_ring_valid[5]),
    .ring_out_data  (tile_ring_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile1_scan_out),
    .scan_out       (tile5_scan_out)
  );

  msched_tile u_tile2 (
    .clk            (group_clk[2]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[2]),
    .wld_word       (wld_word[2]),
    .wld_data       (wld_data[2]),
    .wld_drop       (wld_drop[2]),
    .pm_valid       (pm_valid[2]),
    .pm_match       (pm_match[2]),
    .pm_port        (pm_port[2]),
    .ring_in_valid  (tile_ring_valid[5]),
    .ring_in_data   (tile_ring_data[5]),
    .ring_out_valid (tile_ring_valid[2]),
    .ring_out_data  (tile_ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile2_scan_in),
    .scan_out       (tile2_scan_out)
  );

  msched_tile u_tile6 (
    .clk            (group_clk[2]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[6]),
    .wld_word       (wld_word[6]),
    .wld_data       (wld_data[6]),
    .wld_drop       (wld_drop[6]),
    .pm_valid       (pm_valid[6]),
    .pm_match       (pm_match[6]),
    .pm_port        (pm_port[6]),
    .ring_in_valid  (tile_ring_valid[2]),
    .ring_in_data   (tile_ring_data[2]),
    .ring_out_valid (tile_ring_valid[6]),
    .ring_out_data  (tile_ring_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile2_scan_out),
    .scan_out       (tile6_scan_out)
  );

  msched_tile u_tile3 (
    .clk            (group_clk[3]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[3]),
    .wld_word       (wld_word[3]),
    .wld_data       (wld_data[3]),
    .wld_drop       (wld_drop[3]),
    .pm_valid       (pm_valid[3]),
    .pm_match       (pm_match[3]),
    .pm_port        (pm_port[3]),
    .ring_in_valid  (tile_ring_valid[6]),
    .ring_in_data   (tile_ring_data[6]),
    .ring_out_valid (tile_ring_valid[3]),
    .ring_out_data  (tile_ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile3_scan_in),
    .scan_out       (tile3_scan_out)
  );

  msched_tile u_tile7 (
    .clk            (group_clk[3]),
    .ring_clk       (ring_clk),
    .srst_n         (srst_n),
    .ring_srst_n    (ring_srst_n),
    .slot_start     (slot_start),
    .wld_valid      (wld_valid[7]),
    .wld_word       (wld_word[7]),
    .wld_data       (wld_data[7]),
    .wld_drop       (wld_drop[7]),
    .pm_valid       (pm_valid[7]),
    .pm_match       (pm_match[7]),
    .pm_port        (pm_port[7]),
    .ring_in_valid  (tile_ring_valid[3]),
    .ring_in_data   (tile_ring_data[3]),
    .ring_out_valid (tile_ring_valid[7]),
    .ring_out_data  (tile_ring_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (tile3_scan_out),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Ring output register
  // ==========================================================================

  always_ff @(posedge top_ring_clk) begin
    if (!ring_srst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= tile_ring_valid[7];
      ring_out_data  <= tile_ring_data[7];
    end
  end

  // ==========================================================================
  // Scan lockup latches
  // ==========================================================================

  // Each latch is open while its launching group clock is low or scan_en is
  // low, so it holds the last shifted bit across the quarter-period step and
  // passes the captured bit after a capture.
  logic lockup_enable0;
  logic lockup_enable1;
  logic lockup_enable2;

  clock_gate u_lockup_gate0 (
    .clk         (group_clk[0]),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gated_clk   (lockup_enable0)
  );

  clock_gate u_lockup_gate1 (
    .clk         (group_clk[1]),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gated_clk   (lockup_enable1)
  );

  clock_gate u_lockup_gate2 (
    .clk         (group_clk[2]),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gated_clk   (lockup_enable2)
  );

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : gen_lockup

    lockup_latch u_lockup0 (
      .enable (lockup_enable0),
      .d      (tile4_scan_out[chain]),
      .q      (tile1_scan_in[chain])
    );

    lockup_latch u_lockup1 (
      .enable (lockup_enable1),
      .d      (tile5_scan_out[chain]),
      .q      (tile2_scan_in[chain])
    );

    lockup_latch u_lockup2 (
      .enable (lockup_enable2),
      .d      (tile6_scan_out[chain]),
      .q      (tile3_scan_in[chain])
    );

  end

endmodule
