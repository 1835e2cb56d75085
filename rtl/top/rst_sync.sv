// ============================================================================
// rst_sync.sv : reset synchronizer with distribution register
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    srst_n <= synced_n;
  end

endmodule
