// ============================================================================
// clk_gen.sv : group clocks and scan clock sequencer
// ============================================================================

module clk_gen (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       scan_clk0_out,
  output logic       scan_clk3_out
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] sequencer_state;
  logic [3:0] group_level;
  logic       post_capture;

  logic [1:0] next_state;
  logic [3:0] next_level;
  logic       next_post_capture;

  always_comb begin
    next_state        = sequencer_state + 2'd1;
    next_level        = group_level;
    next_post_capture = post_capture;

    if (!test_mode) begin
      next_state        = 2'd0;
      next_level        = 4'b0000;
      next_post_capture = 1'b0;
    end else if (!scan_en && !post_capture) begin
      // First capture edge lowers every group and arms post_capture, so the
      // next shift always starts with group 0
      next_state        = 2'd0;
      next_level        = 4'b0000;
      next_post_capture = 1'b1;
    end else if (!scan_en) begin
      next_level = {4{next_state == 2'd1 || next_state == 2'd2}};
    end else begin
      // A group rises only on entering its first high state, and a group
      // that did not rise stays low for both states
      for (int group = 0; group < 4; group++) begin
        next_level[group] = (next_state == 2'(group + 1) && (group == 0 || !post_capture)) ||
                            (next_state == 2'(group + 2) && group_level[group]);
      end
      next_post_capture = post_capture && (sequencer_state != 2'd0);
    end
  end

  // Held in S0 with every group low while test_mode is low
  always_ff @(posedge clk) begin
    sequencer_state <= next_state;
    group_level     <= next_level;
    post_capture    <= next_post_capture;
  end

  // ==========================================================================
  // Group clock muxes
  // ==========================================================================

  clock_mux u_group_mux0 (
    .clk0    (clk),
    .clk1    (group_level[0]),
    .select  (test_mode),
    .clk_out (group_clk[0])
  );

  clock_mux u_group_mux1 (
    .clk0    (clk),
    .clk1    (group_level[1]),
    .select  (test_mode),
    .clk_out (group_clk[1])
  );

  clock_mux u_group_mux2 (
    .clk0    (clk),
    .clk1    (group_level[2]),
    .select  (test_mode),
    .clk_out (group_clk[2])
  );

  clock_mux u_group_mux3 (
    .clk0    (clk),
    .clk1    (group_level[3]),
    .select  (test_mode),
    .clk_out (group_clk[3])
  );

  // Forwarded scan clocks
  assign scan_clk0_out = group_level[0];
  assign scan_clk3_out = group_level[3];

endmodule
