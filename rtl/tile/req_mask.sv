// ============================================================================
// req_mask.sv : request keys for the grant trees
// ============================================================================

module req_mask
  import msched_pkg::*;
(
  // Match state in cycle 1
  input  logic [PORTS-1:0][PORTS-1:0][WEIGHT_BITS-1:0] weight,
  input  logic [PORTS-1:0]                             matched_input,
  input  logic [PORTS-1:0]                             matched_port,
  input  logic                                         first_iteration,

  // First-iteration candidates
  input  logic                                         seed_enable,
  input  logic                                         pair_enable,
  input  logic [PORTS-1:0]                             seed_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0]              seed_port,
  input  logic [PORT_BITS-1:0]                         pair_offset,

  // Keys by port, then by input
  output logic [PORTS-1:0][PORTS-1:0][WEIGHT_BITS:0]   column_key
);

  for (genvar input_index = 0; input_index < PORTS; input_index++) begin : g_input
    for (genvar port_index = 0; port_index < PORTS; port_index++) begin : g_port
      logic [WEIGHT_BITS-1:0] pair_weight;
      logic                   nonzero;
      logic                   seed_candidate;
      logic                   pair_candidate;
      logic                   first_request;
      logic                   later_request;
      logic                   request;

      assign pair_weight = weight[input_index][port_index];
      assign nonzero     = |pair_weight;

      // First iteration: seed port and pairing port g XOR L
      assign seed_candidate = seed_enable && seed_valid[input_index] && (seed_port[input_index] == PORT_BITS'(port_index));
      assign pair_candidate = pair_enable && (pair_offset == PORT_BITS'(input_index ^ port_index));
      assign first_request  = nonzero && (seed_candidate || pair_candidate);

      // Later iterations: every unmatched pair
      assign later_request = nonzero && !matched_input[input_index] && !matched_port[port_index];

      // The masks still hold the previous match in the first iteration
      assign request = first_iteration ? first_request : later_request;

      assign column_key[port_index][input_index] = request ? {pair_weight, first_iteration && pair_candidate} : '0;
    end
  end

endmodule
