// ============================================================================
// match_ctl.sv : iteration sequencer, match state and result
// ============================================================================

module match_ctl
  import msched_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  // Matrix copy
  input  logic                            matrix_copy,
  input  logic                            copy_match,

  // Cycle 1
  output logic                            read_match,
  output logic                            first_iteration,
  output logic [PORTS-1:0]                read_matched_input,
  output logic [PORTS-1:0]                read_matched_port,
  output logic [PORT_BITS-1:0]            pair_offset,

  // Cycle 4
  input  logic [PORTS-1:0]                accept_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0] accept_port,
  input  logic [PORTS-1:0][PORTS-1:0]     accept_onehot,

  // Result, also the seeds of the next match
  output logic                            pm_valid,
  output logic [PORTS-1:0]                pm_match,
  output logic [PORTS-1:0][PORT_BITS-1:0] pm_port
);

  localparam int ITERATION_BITS = $clog2(PORT_ITERATIONS);
  localparam int LAST_ITERATION = PORT_ITERATIONS - 1;

  logic [3:0]                     loop_valid;
  logic [3:0][ITERATION_BITS-1:0] loop_iteration;
  logic                           loop_repeat;

  logic                           update_match;
  logic                           update_first;
  logic                           update_last;
  logic [PORTS-1:0]               accepted_port;

  logic [PORTS-1:0]                matched_input [MATCHES_IN_FLIGHT];
  logic [PORTS-1:0]                matched_port  [MATCHES_IN_FLIGHT];
  logic [PORTS-1:0][PORT_BITS-1:0] result_port   [MATCHES_IN_FLIGHT];
  logic                            result_done;
  logic                            result_match;
  logic [PORTS-1:0]                result_input;

  logic [15:0]                     lfsr;

  // ==========================================================================
  // Iteration loop
  // ==========================================================================

  // A token runs round the four cycles of the loop for each match. Matches
  // start 18 cycles apart, so two tokens never meet in the same cycle.
  assign loop_repeat = loop_valid[3] && (loop_iteration[3] != ITERATION_BITS'(LAST_ITERATION));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_valid <= '0;
    end else begin
      loop_valid <= {loop_valid[2:0], matrix_copy || loop_repeat};
    end
  end

  always_ff @(posedge clk) begin
    loop_iteration[0]   <= matrix_copy ? '0 : loop_iteration[3] + 1'b1;
    loop_iteration[3:1] <= loop_iteration[2:0];
  end

  if (MATCHES_IN_FLIGHT > 1) begin : g_loop_match
    logic [3:0] loop_match;

    always_ff @(posedge clk) begin
      loop_match[0]   <= matrix_copy ? copy_match : loop_match[3];
      loop_match[3:1] <= loop_match[2:0];
    end

    always_ff @(posedge clk) begin
      result_match <= loop_match[3];
    end

    assign read_match   = loop_match[0];
    assign update_match = loop_match[3];
  end else begin : g_loop_single
    logic copy_unused;

    assign copy_unused  = copy_match;
    assign read_match   = 1'b0;
    assign update_match = 1'b0;
    assign result_match = 1'b0;
  end

  // ==========================================================================
  // Cycle 1 reads
  // ==========================================================================

  assign first_iteration    = loop_iteration[0] == '0;
  assign read_matched_input = matched_input[read_match];
  assign read_matched_port  = matched_port[read_match];

  // ==========================================================================
  // Cycle 4 update
  // ==========================================================================

  assign update_first = loop_iteration[3] == '0;
  assign update_last  = loop_iteration[3] == ITERATION_BITS'(LAST_ITERATION);

  always_comb begin
    accepted_port = '0;
    for (int input_index = 0; input_index < PORTS; input_index++) begin
      accepted_port = accepted_port | accept_onehot[input_index];
    end
  end

  // The first iteration overwrites the masks of the previous match
  always_ff @(posedge clk) begin
    if (loop_valid[3]) begin
      matched_input[update_match] <= (update_first ? '0 : matched_input[update_match]) | accept_valid;
      matched_port[update_match]  <= (update_first ? '0 : matched_port[update_match]) | accepted_port;
      for (int input_index = 0; input_index < PORTS; input_index++) begin
        if (accept_valid[input_index]) begin
          result_port[update_match][input_index] <= accept_port[input_index];
        end
      end
    end
  end

  // ==========================================================================
  // Result at the tile edge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= loop_valid[3] && update_last;
    end
  end

  assign result_input = matched_input[result_match];

  // pm_match is reset because it is also the seed mask
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pm_valid <= 1'b0;
      pm_match <= '0;
    end else begin
      pm_valid <= result_done;
      if (result_done) begin
        pm_match <= result_input;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_done) begin
      for (int input_index = 0; input_index < PORTS; input_index++) begin
        pm_port[input_index] <= result_input[input_index] ? result_port[result_match][input_index] : '0;
      end
    end
  end

  // ==========================================================================
  // Pairing LFSR
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lfsr <= 16'h0001;
    end else if (matrix_copy) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign pair_offset = lfsr[3:0];

endmodule
