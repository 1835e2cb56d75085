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

  localparam int KEY_BITS = WEIGHT_BITS + 1;

  logic                                         core_reset_n;
  logic                                         ring_clock;
  logic                                         ring_reset_n;
  logic                                         scan_unused;

  logic                                         slot_boundary;
  logic                                         matrix_copy;
  logic                                         copy_match;
  logic                                         read_match;
  logic [PORTS-1:0][PORTS-1:0][WEIGHT_BITS-1:0] weight;

  logic                                         first_iteration;
  logic [PORTS-1:0]                             read_matched_input;
  logic [PORTS-1:0]                             read_matched_port;
  logic [PORT_BITS-1:0]                         pair_offset;
  logic                                         seed_enable;
  logic                                         pair_enable;
  logic [PORTS-1:0][PORTS-1:0][KEY_BITS-1:0]    column_key;

  logic [PORTS-1:0][PORT_BITS-1:0]              grant_input;
  logic [PORTS-1:0][KEY_BITS-1:0]               grant_key;
  logic [PORTS-1:0]                             accept_valid;
  logic [PORTS-1:0][PORT_BITS-1:0]              accept_port;
  logic [PORTS-1:0][PORTS-1:0]                  accept_onehot;

  logic [7:0]                                   reg_addr;
  logic                                         reg_write;
  logic [15:0]                                  reg_wdata;
  logic [15:0]                                  reg_rdata;

  // ==========================================================================
  // Clocks, resets and test
  // ==========================================================================

  always_ff @(posedge clk) begin
    core_reset_n <= srst_n;
  end

  // The ring flops run on the group clock in the test modes
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_reset_n <= ring_srst_n;
  end

  // Chains are stitched by the layout flow
  assign scan_out    = '0;
  assign scan_unused = ^scan_in;

  // ==========================================================================
  // Weight store
  // ==========================================================================

  wt_store u_wt_store (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .wld_valid     (wld_valid),
    .wld_word      (wld_word),
    .wld_data      (wld_data),
    .wld_drop      (wld_drop),
    .slot_boundary (slot_boundary),
    .matrix_copy   (matrix_copy),
    .copy_match    (copy_match),
    .read_match    (read_match),
    .weight        (weight)
  );

  // ==========================================================================
  // Request-grant-accept loop
  // ==========================================================================

  req_mask u_req_mask (
    .weight          (weight),
    .matched_input   (read_matched_input),
    .matched_port    (read_matched_port),
    .first_iteration (first_iteration),
    .seed_enable     (seed_enable),
    .pair_enable     (pair_enable),
    .seed_valid      (pm_match),
    .seed_port       (pm_port),
    .pair_offset     (pair_offset),
    .column_key      (column_key)
  );

  for (genvar port_index = 0; port_index < PORTS; port_index++) begin : g_grant
    grant_tree #(
      .PORT_INDEX (port_index)
    ) u_grant_tree (
      .clk         (clk),
      .request_key (column_key[port_index]),
      .grant_input (grant_input[port_index]),
      .grant_key   (grant_key[port_index])
    );
  end

  for (genvar input_index = 0; input_index < PORTS; input_index++) begin : g_accept
    accept_tree #(
      .INPUT_INDEX (input_index)
    ) u_accept_tree (
      .clk           (clk),
      .grant_input   (grant_input),
      .grant_key     (grant_key),
      .accept_valid  (accept_valid[input_index]),
      .accept_port   (accept_port[input_index]),
      .accept_onehot (accept_onehot[input_index])
    );
  end

  match_ctl u_match_ctl (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .matrix_copy        (matrix_copy),
    .copy_match         (copy_match),
    .read_match         (read_match),
    .first_iteration    (first_iteration),
    .read_matched_input (read_matched_input),
    .read_matched_port  (read_matched_port),
    .pair_offset        (pair_offset),
    .accept_valid       (accept_valid),
    .accept_port        (accept_port),
    .accept_onehot      (accept_onehot),
    .pm_valid           (pm_valid),
    .pm_match           (pm_match),
    .pm_port            (pm_port)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring_node u_ring_node (
    .clk       (ring_clock),
    .srst_n    (ring_reset_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  tile_csr u_tile_csr (
    .ring_clock    (ring_clock),
    .ring_reset_n  (ring_reset_n),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .reset_n       (core_reset_n),
    .slot_boundary (slot_boundary),
    .pm_valid      (pm_valid),
    .pm_match      (pm_match),
    .seed_enable   (seed_enable),
    .pair_enable   (pair_enable)
  );

endmodule
