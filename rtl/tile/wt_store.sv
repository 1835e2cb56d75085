// ============================================================================
// wt_store.sv : port-word input, staging and weight matrices
// ============================================================================

module wt_store
  import msched_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,

  // Tile pins
  input  logic                                         slot_start,
  input  logic                                         wld_valid,
  input  logic [3:0]                                   wld_word,
  input  logic [REPORT_WORD_BITS-1:0]                  wld_data,
  input  logic                                         wld_drop,

  // Slot timing
  output logic                                         slot_boundary,
  output logic                                         matrix_copy,
  output logic                                         copy_match,

  // Matrix read in cycle 1
  input  logic                                         read_match,
  output logic [PORTS-1:0][PORTS-1:0][WEIGHT_BITS-1:0] weight
);

  localparam int ROW_BITS    = PORTS * WEIGHT_BITS;
  localparam int MATRIX_BITS = PORTS * ROW_BITS;
  localparam int LAST_WORD   = PORT_WORDS - 1;

  logic                        slot_start_q;
  logic                        wld_valid_q;
  logic [3:0]                  wld_word_q;
  logic [REPORT_WORD_BITS-1:0] wld_data_q;
  logic                        wld_drop_q;

  logic [PORT_WORDS-1:0]       staging_load;
  logic [PORT_WORDS-1:0]       staging_clk;
  logic [MATRIX_BITS-1:0]      staging_flat;
  logic                        staging_loaded;
  logic                        staging_dropped;
  logic                        copy_clean;

  logic [MATCHES_IN_FLIGHT-1:0]   matrix_load;
  logic [PORTS-1:0]               matrix_clk [MATCHES_IN_FLIGHT];
  logic [PORTS-1:0][ROW_BITS-1:0] matrix [MATCHES_IN_FLIGHT];

  // ==========================================================================
  // Tile-edge input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    slot_start_q <= slot_start;
    wld_valid_q  <= wld_valid;
    wld_word_q   <= wld_word;
    wld_data_q   <= wld_data;
    wld_drop_q   <= wld_drop;
  end

  assign slot_boundary = slot_start_q;

  // ==========================================================================
  // Staging register
  // ==========================================================================

  for (genvar word = 0; word < PORT_WORDS; word++) begin : g_staging
    logic [REPORT_WORD_BITS-1:0] staging_word;

    assign staging_load[word] = wld_valid_q && (wld_word_q == 4'(word));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (staging_load[word]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[word])
    );

    always_ff @(posedge staging_clk[word]) begin
      staging_word <= wld_data_q;
    end

    assign staging_flat[REPORT_WORD_BITS*word +: REPORT_WORD_BITS] = staging_word;
  end

  // Both flags start over at every copy, so a report whose last word is
  // missing or dropped is matched on zeros, never on an older report.
  always_ff @(posedge clk) begin
    if (!reset_n || matrix_copy) begin
      staging_loaded  <= 1'b0;
      staging_dropped <= 1'b0;
    end else begin
      if (staging_load[LAST_WORD] && !wld_drop_q) begin
        staging_loaded <= 1'b1;
      end
      if (wld_drop_q) begin
        staging_dropped <= 1'b1;
      end
    end
  end

  assign copy_clean = staging_loaded && !staging_dropped;

  // ==========================================================================
  // Copy timing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      matrix_copy <= 1'b0;
    end else begin
      matrix_copy <= slot_start_q;
    end
  end

  if (MATCHES_IN_FLIGHT > 1) begin : g_copy_alternate
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_match <= 1'b0;
      end else if (matrix_copy) begin
        copy_match <= !copy_match;
      end
    end
  end else begin : g_copy_single
    assign copy_match = 1'b0;
  end

  // ==========================================================================
  // Weight matrices
  // ==========================================================================

  for (genvar match = 0; match < MATCHES_IN_FLIGHT; match++) begin : g_matrix
    assign matrix_load[match] = matrix_copy && (copy_match == 1'(match));

    // One gate for each input row of 16 weights
    for (genvar row = 0; row < PORTS; row++) begin : g_row
      logic [ROW_BITS-1:0] matrix_row;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (matrix_load[match]),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk[match][row])
      );

      always_ff @(posedge matrix_clk[match][row]) begin
        matrix_row <= copy_clean ? staging_flat[ROW_BITS*row +: ROW_BITS] : '0;
      end

      assign matrix[match][row] = matrix_row;
    end
  end

  if (MATCHES_IN_FLIGHT > 1) begin : g_read_select
    assign weight = matrix[read_match];
  end else begin : g_read_single
    logic read_unused;

    assign read_unused = read_match;
    assign weight      = matrix[0];
  end

endmodule
