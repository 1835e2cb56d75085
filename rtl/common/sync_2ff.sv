// ============================================================================
// sync_2ff.sv : two-flop synchronizer for one bit
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
