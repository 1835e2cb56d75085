// ============================================================================
// accept_tree.sv : largest granting port of one input
// ============================================================================

module accept_tree
  import msched_pkg::*;
#(
  parameter int INPUT_INDEX = 0
) (
  input  logic                              clk,
  input  logic [PORTS-1:0][PORT_BITS-1:0]   grant_input,
  input  logic [PORTS-1:0][WEIGHT_BITS:0]   grant_key,
  output logic                              accept_valid,
  output logic [PORT_BITS-1:0]              accept_port,
  output logic [PORTS-1:0]                  accept_onehot
);

  localparam int KEY_BITS = WEIGHT_BITS + 1;

  logic [PORTS-1:0][KEY_BITS-1:0] leaf_key;
  logic [3:0][KEY_BITS-1:0]       group_key;
  logic [3:0][1:0]                group_leaf;
  logic [3:0][KEY_BITS-1:0]       group_key_q;
  logic [3:0][1:0]                group_leaf_q;
  logic [KEY_BITS-1:0]            final_key;
  logic [1:0]                     final_group;
  logic [PORT_BITS-1:0]           final_leaf;
  logic [PORTS-1:0]               leaf_win;

  // ==========================================================================
  // Cycle 3: grant decode, levels 1 and 2
  // ==========================================================================

  // The grant key already holds W[g][h] and the pairing bit, so the matrix
  // is not read again by row.
  for (genvar leaf = 0; leaf < PORTS; leaf++) begin : g_leaf
    localparam int PORT = (INPUT_INDEX + leaf) % PORTS;

    assign leaf_key[leaf] = (grant_input[PORT] == PORT_BITS'(INPUT_INDEX)) ? grant_key[PORT] : '0;
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    max_of_four #(
      .KEY_BITS (KEY_BITS)
    ) u_max (
      .leaf_key (leaf_key[4*group +: 4]),
      .max_key  (group_key[group]),
      .max_leaf (group_leaf[group])
    );
  end

  always_ff @(posedge clk) begin
    group_key_q  <= group_key;
    group_leaf_q <= group_leaf;
  end

  // ==========================================================================
  // Cycle 4: levels 3 and 4
  // ==========================================================================

  max_of_four #(
    .KEY_BITS (KEY_BITS)
  ) u_max_final (
    .leaf_key (group_key_q),
    .max_key  (final_key),
    .max_leaf (final_group)
  );

  assign final_leaf   = {final_group, group_leaf_q[final_group]};
  assign accept_valid = |final_key;
  assign accept_port  = PORT_BITS'(INPUT_INDEX) + final_leaf;

  // The one-hot port skips the index adder and decoder, which keeps the
  // matched-port update inside cycle 4. The winning group must hold a
  // nonzero key, so an input without grants marks no port.
  for (genvar leaf = 0; leaf < PORTS; leaf++) begin : g_win
    localparam int PORT = (INPUT_INDEX + leaf) % PORTS;

    assign leaf_win[leaf]      = (final_group == 2'(leaf / 4)) && (group_leaf_q[leaf / 4] == 2'(leaf % 4)) && (|group_key_q[leaf / 4]);
    assign accept_onehot[PORT] = leaf_win[leaf];
  end

endmodule
