// ============================================================================
// lockup_latch.sv : scan lockup latch, transparent while enable low
// ============================================================================

module lockup_latch (
  input  logic enable,
  input  logic d,
  output logic q
);

  always_latch begin
    if (!enable) begin
      q = d;
    end
  end

endmodule
