// ============================================================================
// mod_match.sv : 8x8 longest-queue-first module match
// ============================================================================

module mod_match
  import msched_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  srst_n,

  // Slot timing
  input  logic                                                  word_active,
  input  logic [PHASE_BITS-1:0]                                 word_phase,
  input  logic [MODULE_BITS-1:0]                                tie_order,

  // Module sums from the report receivers, indexed [IM][OM]
  input  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][SUM_BITS-1:0] module_sum,
  input  logic [NUM_MODULES-1:0]                                module_clean,

  // Configuration
  input  logic                                                  match_enable,
  input  logic [NUM_MODULES-1:0]                                im_enable,

  // Module grant g(r), final from E(r+1, 4) until E(r+1, 6)
  output logic [NUM_MODULES-1:0]                                grant_valid,
  output logic [NUM_MODULES-1:0][MODULE_BITS-1:0]               grant_om,
  output logic [NUM_MODULES-1:0]                                im_enabled
);

  localparam int STEPS = 2 * MODULE_ITERATIONS;

  typedef logic [NUM_MODULES-1:0][SUM_BITS-1:0] weight_row_t;

  // ==========================================================================
  // Rotating longest-first selection
  // ==========================================================================

  // Candidates with zero weight never win against a nonzero one, and the
  // rotated index below the weight makes every key distinct.
  function automatic logic [NUM_MODULES-1:0] pick_largest(
    input weight_row_t            weight,
    input logic [MODULE_BITS-1:0] first
  );
    logic [NUM_MODULES-1:0][SUM_BITS+MODULE_BITS-1:0] key;
    logic [NUM_MODULES-1:0][NUM_MODULES-1:0]          winner;
    for (int index = 0; index < NUM_MODULES; index++) begin
      key[index]    = {weight[index], ~(MODULE_BITS'(index) - first)};
      winner[index] = NUM_MODULES'(1) << index;
    end
    for (int width = NUM_MODULES / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        if (key[2*index+1] > key[2*index]) begin
          key[index]    = key[2*index+1];
          winner[index] = winner[2*index+1];
        end else begin
          key[index]    = key[2*index];
          winner[index] = winner[2*index];
        end
      end
    end
    return winner[0];
  endfunction

  // ==========================================================================
  // Sum copy
  // ==========================================================================

  logic                                                  take_sums;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0][SUM_BITS-1:0] weight;
  logic [MODULE_BITS-1:0]                                tie_first;

  // The copy is loaded at E(r, 6) straight from the adders in rpt_rx, not
  // from a register there, because the eight iterations must end by
  // E(r+1, 4). The adder output therefore crosses up to 150 um of spine in
  // the same cycle.
  assign take_sums = word_active && (word_phase == PHASE_BITS'(MODULE_WORDS - 1));

  always_ff @(posedge clk) begin
    if (take_sums) begin
      tie_first <= tie_order;
    end
  end

  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_copy
    always_ff @(posedge clk) begin
      if (take_sums) begin
        if (module_clean[im] && im_enable[im] && match_enable) begin
          weight[im] <= module_sum[im];
        end else begin
          weight[im] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      im_enabled <= '0;
    end else if (take_sums) begin
      im_enabled <= im_enable;
    end
  end

  // ==========================================================================
  // Iteration control
  // ==========================================================================

  logic                     running;
  logic [$clog2(STEPS)-1:0] step;
  logic                     accept_step;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      running <= 1'b0;
    end else if (take_sums) begin
      running <= 1'b1;
    end else if (step == $clog2(STEPS)'(STEPS - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sums) begin
      step <= '0;
    end else if (running) begin
      step <= step + 1'b1;
    end
  end

  assign accept_step = step[0];

  // ==========================================================================
  // Grant half
  // ==========================================================================

  logic [NUM_MODULES-1:0]                  matched_om;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] grant;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] grant_by_om;

  for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_grant
    weight_row_t            request_weight;
    logic [NUM_MODULES-1:0] request;

    for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_request
      assign request_weight[im] = (grant_valid[im] || matched_om[om]) ? '0 : weight[im][om];
      assign request[im]        = (request_weight[im] != '0);
    end

    assign grant[om] = (request != '0) ? pick_largest(request_weight, tie_first) : '0;
  end

  always_ff @(posedge clk) begin
    if (running && !accept_step) begin
      grant_by_om <= grant;
    end
  end

  // ==========================================================================
  // Accept half
  // ==========================================================================

  logic [NUM_MODULES-1:0]                  accepted;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] accept;
  logic [NUM_MODULES-1:0][NUM_MODULES-1:0] accept_by_om;
  logic [NUM_MODULES-1:0]                  om_taken;

  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_accept
    weight_row_t            offer_weight;
    logic [NUM_MODULES-1:0] offer;

    for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_offer
      assign offer[om]        = grant_by_om[om][im];
      assign offer_weight[om] = offer[om] ? weight[im][om] : '0;
      assign accept_by_om[om][im] = accept[im][om];
    end

    assign accepted[im] = (offer != '0);
    assign accept[im]   = accepted[im] ? pick_largest(offer_weight, tie_first) : '0;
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
    end else if (take_sums) begin
      grant_valid <= '0;
    end else if (running && accept_step) begin
      grant_valid <= grant_valid | accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sums) begin
      matched_om <= '0;
    end else if (running && accept_step) begin
      matched_om <= matched_om | om_taken;
    end
  end

  for (genvar im = 0; im < NUM_MODULES; im++) begin : gen_result
    always_ff @(posedge clk) begin
      if (running && accept_step && accepted[im]) begin
        grant_om[im] <= encode(accept[im]);
      end
    end
  end

endmodule
