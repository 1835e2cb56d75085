// ============================================================================
// max_of_four.sv : four-leaf maximum, earlier leaf wins ties
// ============================================================================

module max_of_four #(
  parameter int KEY_BITS = 7
) (
  input  logic [3:0][KEY_BITS-1:0] leaf_key,
  output logic [KEY_BITS-1:0]      max_key,
  output logic [1:0]               max_leaf
);

  logic                low_take;
  logic                high_take;
  logic                top_take;
  logic [KEY_BITS-1:0] low_key;
  logic [KEY_BITS-1:0] high_key;

  // First level
  assign low_take  = leaf_key[1] > leaf_key[0];
  assign low_key   = low_take ? leaf_key[1] : leaf_key[0];
  assign high_take = leaf_key[3] > leaf_key[2];
  assign high_key  = high_take ? leaf_key[3] : leaf_key[2];

  // Second level
  assign top_take = high_key > low_key;
  assign max_key  = top_take ? high_key : low_key;
  assign max_leaf = top_take ? {1'b1, high_take} : {1'b0, low_take};

endmodule
