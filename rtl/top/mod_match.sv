// ============================================================================
// mod_match.sv : 8x8 longest-queue-first module match
// ============================================================================

module mod_match
  import msched_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  srst_n,

  // Slot timing
  input  logic [PHASE_BITS-1:0]                                 phase,
  input  logic [MODULE_BITS-1:0]                                tie_order,

  // Module sums from the report receivers, indexed [IM][OM], final from
  // E(r, 6) until E(r+1, 1)
  input  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][SUM_BITS-1:0] module_sum,
  input  logic [NUM_MODULES-1:0]                                module_clean,

  // Configuration
  input  logic                                                  match_enable,
  input  logic [NUM_MODULES-1:0]                                im_enable,

  // Module grant g(r), final from E(r, 16) until E(r+1, 8)
  output logic [NUM_MODULES-1:0]                                grant_valid,
  output logic [NUM_MODULES-1:0][MODULE_BITS-1:0]               grant_om,
  output logic [NUM_MODULES-1:0]                                im_enabled
);

  localparam int START_PHASE = MODULE_WORDS + 2;
  localparam int LAST_PHASE  = START_PHASE + MODULE_ITERATIONS;

  // ==========================================================================
  // Match strobes
  // ==========================================================================

  // Decoded one cycle early and registered here, so the phase counter at the
  // west end reaches no match state in the same cycle. match_start clears
  // the match at E(r, 8), and iterating covers the edges E(r, 9) to E(r, 16).
  logic match_start;
  logic iterating;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      match_start <= 1'b0;
      iterating   <= 1'b0;
    end else begin
      match_start <= (phase == PHASE_BITS'(START_PHASE - 1));
      iterating   <= (phase >= PHASE_BITS'(START_PHASE)) && (phase < PHASE_BITS'(LAST_PHASE));
    end
  end

  // ==========================================================================
  // Sum copy
  // ==========================================================================

  // The copy and the order registers below load on every edge and need no
  // enable. The copy holds report r from E(r, 7) and the orders from E(r, 8),
  // until word 0 of report r+1 reaches them at E(r+1, 2) and E(r+1, 3), long
  // after the last iteration.
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][SUM_BITS-1:0] weight;
  logic [NUM_MODULES-1:0]                                im_requesting;
  logic [MODULE_BITS-1:0]                                tie_first;

  always_ff @(posedge clk) begin
    weight        <= module_sum;
    im_requesting <= module_clean & im_enable & {NUM_MODULES{match_enable}};
    tie_first     <= tie_order;
  end

  // ==========================================================================
  // Requests and orders
  // ==========================================================================

  // The order bit appended below each weight decides equal weights only
  function automatic logic outranks(
    input logic [SUM_BITS-1:0] weight_a,
    input logic [SUM_BITS-1:0] weight_b,
    input logic                a_ahead
  );
    return {weight_a, a_ahead} > {weight_b, !a_ahead};
  endfunction

  logic [NUM_MODULES-1:0][NUM_MODULES-1:0]                  request;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][NUM_MODULES-1:0] im_beats;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][NUM_MODULES-1:0] om_beats;

  // request is indexed [OM][IM]
  for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_om_request
    for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_im_request
      always_ff @(posedge clk) begin
        request[om][im] <= im_requesting[im] && (weight[im][om] != '0);
      end
    end
  end

  // im_beats[j][i][k]: IM i wins over IM k at OM j
  // om_beats[i][j][l]: OM j wins over OM l at IM i
  for (genvar first = 0; first < NUM_MODULES; first++) begin : gen_first
    for (genvar second = 0; second < NUM_MODULES; second++) begin : gen_second
      if (first < second) begin : gen_pair
        logic                   first_ahead;
        logic [NUM_MODULES-1:0] im_first_wins;
        logic [NUM_MODULES-1:0] om_first_wins;

        // first comes before second in the order p, p+1, ... modulo 8
        assign first_ahead = (MODULE_BITS'(first) - tie_first) < (MODULE_BITS'(second) - tie_first);

        for (genvar index = 0; index < NUM_MODULES; index++) begin : gen_entry
          always_ff @(posedge clk) begin
            im_first_wins[index] <= outranks(weight[first][index], weight[second][index], first_ahead);
            om_first_wins[index] <= outranks(weight[index][first], weight[index][second], first_ahead);
          end

          assign im_beats[index][first][second] = im_first_wins[index];
          assign im_beats[index][second][first] = !im_first_wins[index];
          assign om_beats[index][first][second] = om_first_wins[index];
          assign om_beats[index][second][first] = !om_first_wins[index];
        end
      end else if (first == second) begin : gen_self
        for (genvar index = 0; index < NUM_MODULES; index++) begin : gen_entry
          assign im_beats[index][first][first] = 1'b1;
          assign om_beats[index][first][first] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Iteration
  // ==========================================================================

  logic [NUM_MODULES-1:0]                  matched_om;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] open_request;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] grant;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] offer;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] accept;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] accept_by_om;
  logic [NUM_MODULES-1:0]                  accepted;
  logic [NUM_MODULES-1:0]                  om_taken;

  // Grants, indexed [OM][IM]
  for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_grant
    for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_request
      assign open_request[om][im] = request[om][im] && !grant_valid[im] && !matched_om[om];
      assign grant[om][im]        = open_request[om][im] && (&(im_beats[om][im] | ~open_request[om]));
      assign offer[im][om]        = grant[om][im];
    end
  end

  // Accepts, indexed [IM][OM]
  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_accept
    for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_offer
      assign accept[im][om]       = offer[im][om] && (&(om_beats[im][om] | ~offer[im]));
      assign accept_by_om[om][im] = accept[im][om];
    end

    assign accepted[im] = (offer[im] != '0);
  end

  for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_taken
    assign om_taken[om] = (accept_by_om[om] != '0);
  end

  // ==========================================================================
  // Matched state and result
  // ==========================================================================

  function automatic logic [MODULE_BITS-1:0] encode(input logic [NUM_MODULES-1:0] one_hot);
    logic [MODULE_BITS-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < NUM_MODULES; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | MODULE_BITS'(bit_index);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      grant_valid <= '0;
      im_enabled  <= '0;
    end else if (match_start) begin
      grant_valid <= '0;
      im_enabled  <= im_enable;
    end else if (iterating) begin
      grant_valid <= grant_valid | accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
      matched_om <= '0;
    end else if (iterating) begin
      matched_om <= matched_om | om_taken;
    end
  end

  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_result
    always_ff @(posedge clk) begin
      if (iterating && accepted[im]) begin
        grant_om[im] <= encode(accept[im]);
      end
    end
  end

endmodule
