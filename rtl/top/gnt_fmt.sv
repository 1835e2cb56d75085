// ============================================================================
// gnt_fmt.sv : grant message formatter for one input module
// ============================================================================

module gnt_fmt
  import msched_pkg::*;
(
  input  logic                         clk,
  input  logic                         srst_n,

  // Slot timing
  input  logic [PHASE_BITS-1:0]        phase,
  input  logic [7:0]                   sequence_number,

  // Module match
  input  logic                         grant_valid,
  input  logic [MODULE_BITS-1:0]       grant_om,
  input  logic                         im_enabled,

  // Report receiver
  input  logic                         module_reject,
  input  logic                         wld_drop,

  // Port-match result from the tile
  input  logic                         pm_valid,
  input  logic [PORTS-1:0]             pm_match,
  input  logic [PORTS*PORT_BITS-1:0]   pm_port,

  // Grant stream
  output logic                         gnt_valid,
  output logic                         gnt_sof,
  output logic [GRANT_WORD_BITS-1:0]   gnt_data
);

  localparam int HISTORY = GRANT_DELAY_SLOTS + 1;
  localparam int DROPS   = GRANT_DELAY_SLOTS - 1;

  localparam logic [PHASE_BITS-1:0] DROP_PHASE  = PHASE_BITS'(1);
  localparam logic [PHASE_BITS-1:0] WORD0_PHASE = PHASE_BITS'(GRANT_PHASE);
  localparam logic [PHASE_BITS-1:0] WORD1_PHASE = PHASE_BITS'(GRANT_PHASE + 1);
  localparam logic [PHASE_BITS-1:0] WORD2_PHASE = PHASE_BITS'(GRANT_PHASE + 2);

  // ==========================================================================
  // Phase strobes
  // ==========================================================================

  // The strobes are decoded a cycle early and registered here with a copy of
  // the sequence number, because the slot timer sits at the west end of the
  // spine and cannot reach the message registers of every column in one
  // cycle.
  logic       drop_strobe;
  logic       word0_strobe;
  logic       word1_strobe;
  logic       word2_strobe;
  logic [7:0] sequence_copy;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_strobe  <= 1'b0;
      word0_strobe <= 1'b0;
      word1_strobe <= 1'b0;
      word2_strobe <= 1'b0;
    end else begin
      drop_strobe  <= (phase == DROP_PHASE - 1'b1);
      word0_strobe <= (phase == WORD0_PHASE - 1'b1);
      word1_strobe <= (phase == WORD1_PHASE - 1'b1);
      word2_strobe <= (phase == WORD2_PHASE - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    sequence_copy <= sequence_number;
  end

  // ==========================================================================
  // Module grant history
  // ==========================================================================

  // g(r) is final in mod_match from E(r, 16) and is taken here at E(r+1, 5),
  // the edge that also launches word 1 from the older entries.
  logic [HISTORY-1:0]                  history_valid;
  logic [HISTORY-1:0][MODULE_BITS-1:0] history_om;
  logic                                last_enabled;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      history_valid <= '0;
    end else if (word1_strobe) begin
      history_valid <= {history_valid[HISTORY-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (word1_strobe) begin
      history_om   <= {history_om[HISTORY-2:0], grant_om};
      last_enabled <= im_enabled;
    end
  end

  // ==========================================================================
  // Port-part rejects
  // ==========================================================================

  logic [DROPS-1:0] drop_history;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_history <= '0;
    end else if (drop_strobe) begin
      drop_history <= {drop_history[DROPS-2:0], wld_drop};
    end
  end

  // ==========================================================================
  // Port-match result register
  // ==========================================================================

  logic [PORTS-1:0]           result_match;
  logic [PORTS*PORT_BITS-1:0] result_port;

  always_ff @(posedge clk) begin
    if (pm_valid) begin
      result_match <= pm_match;
      result_port  <= pm_port;
    end
  end

  // ==========================================================================
  // Message words
  // ==========================================================================

  logic                       matched_valid;
  logic [MODULE_BITS-1:0]     matched_om;
  logic                       upper_half;
  logic [GRANT_WORD_BITS-1:0] port_word;
  logic [GRANT_WORD_BITS-1:0] status_word;

  // The OM whose port weights the result was matched on
  assign matched_valid = history_valid[HISTORY-1];
  assign matched_om    = history_om[HISTORY-1];
  assign upper_half    = word1_strobe;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      int  input_index;
      logic granted;
      input_index = 8 * (upper_half ? 1 : 0) + byte_index;
      granted     = matched_valid && result_match[input_index];
      port_word[8*byte_index+:8] = granted ? {1'b1, matched_om, result_port[PORT_BITS*input_index+:PORT_BITS]} : 8'h00;
    end
  end

  always_comb begin
    status_word        = '0;
    status_word[3]     = history_valid[0];
    status_word[2:0]   = history_valid[0] ? history_om[0] : '0;
    status_word[15:8]  = sequence_copy;
    status_word[16]    = module_reject;
    status_word[17]    = drop_history[DROPS-1];
    status_word[18]    = last_enabled;
  end

  // ==========================================================================
  // Grant stream registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      gnt_valid <= 1'b0;
      gnt_sof   <= 1'b0;
      gnt_data  <= '0;
    end else begin
      gnt_valid <= word0_strobe || word1_strobe || word2_strobe;
      gnt_sof   <= word0_strobe;
      if (word0_strobe || word1_strobe) begin
        gnt_data <= port_word;
      end else if (word2_strobe) begin
        gnt_data <= status_word;
      end else begin
        gnt_data <= '0;
      end
    end
  end

endmodule
