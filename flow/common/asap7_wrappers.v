// ============================================================================
// asap7_wrappers.v : clock and scan wrappers on ASAP7 cells
// ============================================================================

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// The kit has no clock mux, so an AO22 with an inverted select is used.
// The select is static in every mode.
module clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule

module lockup_latch (
  input  enable,
  input  d,
  output q
);

  DLLx1_ASAP7_75t_L u_latch (
    .CLK (enable),
    .D   (d),
    .Q   (q)
  );

endmodule
