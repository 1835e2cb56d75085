// ============================================================================
// grant_tree.sv : largest requesting input of one port
// ============================================================================

module grant_tree
  import msched_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic                            clk,
  input  logic [PORTS-1:0][WEIGHT_BITS:0] request_key,
  output logic [PORT_BITS-1:0]            grant_input,
  output logic [WEIGHT_BITS:0]            grant_key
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

  // Leaf order PORT_INDEX, PORT_INDEX+1, ...
  for (genvar leaf = 0; leaf < PORTS; leaf++) begin : g_leaf
    assign leaf_key[leaf] = request_key[(PORT_INDEX + leaf) % PORTS];
  end

  // ==========================================================================
  // Cycle 1: levels 1 and 2
  // ==========================================================================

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
  // Cycle 2: levels 3 and 4
  // ==========================================================================

  max_of_four #(
    .KEY_BITS (KEY_BITS)
  ) u_max_final (
    .leaf_key (group_key_q),
    .max_key  (final_key),
    .max_leaf (final_group)
  );

  assign final_leaf = {final_group, group_leaf_q[final_group]};

  // A zero key means that the port grants nothing
  always_ff @(posedge clk) begin
    grant_input <= PORT_BITS'(PORT_INDEX) + final_leaf;
    grant_key   <= final_key;
  end

endmodule
