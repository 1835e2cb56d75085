// ============================================================================
// clock_mux.sv : static-select clock multiplexer
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // select changes only while both inputs are stopped low
  assign clk_out = select ? clk1 : clk0;

endmodule
