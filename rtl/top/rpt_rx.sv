// ============================================================================
// rpt_rx.sv : report receiver for one input module
// ============================================================================

module rpt_rx
  import msched_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 srst_n,

  // Slot timing
  input  logic [PHASE_BITS-1:0]                phase,

  // Report stream
  input  logic                                 rpt_valid,
  input  logic                                 rpt_sof,
  input  logic [REPORT_WORD_BITS-1:0]          rpt_data,

  // Module sums, final from E(r, 6) until E(r+1, 1)
  output logic [NUM_MODULES-1:0][SUM_BITS-1:0] module_sum,
  output logic                                 module_clean,
  output logic                                 module_reject,

  // Port words to the tile
  output logic                                 wld_valid,
  output logic [3:0]                           wld_word,
  output logic [REPORT_WORD_BITS-1:0]          wld_data,
  output logic                                 wld_drop,

  // Error counters
  output logic [7:0]                           module_errors,
  output logic [7:0]                           port_errors
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                        port_valid;
  logic                        port_sof;
  logic [REPORT_WORD_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= rpt_valid;
    port_sof   <= rpt_sof;
    port_data  <= rpt_data;
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  localparam logic [PHASE_BITS-1:0] LAST_MODULE_PHASE = PHASE_BITS'(MODULE_WORDS - 1);
  localparam logic [PHASE_BITS-1:0] FIRST_PORT_PHASE  = PHASE_BITS'(MODULE_WORDS);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE        = PHASE_BITS'(SLOT_CYCLES - 1);

  // Own copy of the word phase, taken from the slot timer's phase a cycle
  // early, so the decodes below stay within the column
  logic                  word_active;
  logic [PHASE_BITS-1:0] word_phase;

  always_ff @(posedge clk) begin
    word_phase <= phase;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_active <= 1'b0;
    end else begin
      word_active <= 1'b1;
    end
  end

  logic module_word;
  logic first_word;
  logic last_module_word;
  logic port_word;
  logic first_port_word;
  logic last_word;

  assign module_word      = word_active && (word_phase <= LAST_MODULE_PHASE);
  assign first_word       = word_active && (word_phase == '0);
  assign last_module_word = word_active && (word_phase == LAST_MODULE_PHASE);
  assign port_word        = word_active && (word_phase >= FIRST_PORT_PHASE);
  assign first_port_word  = word_active && (word_phase == FIRST_PORT_PHASE);
  assign last_word        = word_active && (word_phase == LAST_PHASE);

  // ==========================================================================
  // Framing check
  // ==========================================================================

  logic module_ok;
  logic module_ok_next;
  logic port_ok;
  logic port_ok_next;

  always_comb begin
    if (first_word) begin
      module_ok_next = port_valid && port_sof;
    end else begin
      module_ok_next = module_ok && port_valid && !port_sof;
    end
  end

  always_comb begin
    if (first_port_word) begin
      port_ok_next = port_valid && !port_sof;
    end else begin
      port_ok_next = port_ok && port_valid && !port_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (module_word) begin
      module_ok <= module_ok_next;
    end
    if (port_word) begin
      port_ok <= port_ok_next;
    end
  end

  assign module_clean = module_ok;

  // ==========================================================================
  // Module sums
  // ==========================================================================

  // Weights are 6 bits in 128-bit words, so the layout repeats every three
  // words and some weights straddle two words. A straddling weight is added
  // as two pieces, each already shifted to its place in the weight.
  localparam int TERMS      = 4;
  localparam int TERM_FIELD = TERMS * WEIGHT_BITS;

  typedef logic [NUM_MODULES*TERM_FIELD-1:0] term_array_t;

  function automatic term_array_t split_word(
    input logic [REPORT_WORD_BITS-1:0] word,
    input int                          layout
  );
    term_array_t terms;
    int          first_weight;
    int          position;
    int          weight_index;
    int          term_index;
    terms        = '0;
    first_weight = (REPORT_WORD_BITS * layout) / WEIGHT_BITS;
    for (int bit_index = 0; bit_index < REPORT_WORD_BITS; bit_index++) begin
      position     = REPORT_WORD_BITS * layout + bit_index;
      weight_index = position / WEIGHT_BITS;
      term_index   = weight_index / NUM_MODULES - first_weight / NUM_MODULES;
      terms[(weight_index % NUM_MODULES) * TERM_FIELD + term_index * WEIGHT_BITS + position % WEIGHT_BITS] = word[bit_index];
    end
    return terms;
  endfunction

  // Layout and first-word selects are registered here from the next-word
  // phase, which keeps the decode and its fanout off the adder path.
  logic [2:0]                           layout_select;
  logic                                 sum_restart;
  term_array_t                          terms;
  logic [NUM_MODULES-1:0][SUM_BITS-1:0] sum_next;

  always_ff @(posedge clk) begin
    layout_select[0] <= (phase == PHASE_BITS'(0)) || (phase == PHASE_BITS'(3));
    layout_select[1] <= (phase == PHASE_BITS'(1)) || (phase == PHASE_BITS'(4));
    layout_select[2] <= (phase == PHASE_BITS'(2)) || (phase == PHASE_BITS'(5));
    sum_restart      <= (phase == PHASE_BITS'(0));
  end

  assign terms = ({NUM_MODULES*TERM_FIELD{layout_select[0]}} & split_word(port_data, 0)) |
                 ({NUM_MODULES*TERM_FIELD{layout_select[1]}} & split_word(port_data, 1)) |
                 ({NUM_MODULES*TERM_FIELD{layout_select[2]}} & split_word(port_data, 2));

  for (genvar om = 0; om < NUM_MODULES; om++) begin : gen_sum
    logic [TERM_FIELD-1:0]  pieces;
    logic [WEIGHT_BITS+1:0] word_sum;

    assign pieces   = terms[om*TERM_FIELD+:TERM_FIELD];
    assign word_sum = (WEIGHT_BITS+2)'(pieces[0+:WEIGHT_BITS]) +
                      (WEIGHT_BITS+2)'(pieces[WEIGHT_BITS+:WEIGHT_BITS]) +
                      (WEIGHT_BITS+2)'(pieces[2*WEIGHT_BITS+:WEIGHT_BITS]) +
                      (WEIGHT_BITS+2)'(pieces[3*WEIGHT_BITS+:WEIGHT_BITS]);

    assign sum_next[om] = (sum_restart ? '0 : module_sum[om]) + SUM_BITS'(word_sum);
  end

  always_ff @(posedge clk) begin
    if (module_word) begin
      module_sum <= sum_next;
    end
  end

  // ==========================================================================
  // Port word forwarding
  // ==========================================================================

  always_ff @(posedge clk) begin
    wld_data <= port_data;
    wld_word <= 4'(word_phase - FIRST_PORT_PHASE);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wld_valid <= 1'b0;
      wld_drop  <= 1'b0;
    end else begin
      wld_valid <= port_word && port_valid;
      wld_drop  <= last_word && !port_ok_next;
    end
  end

  // ==========================================================================
  // Rejects and error counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      module_reject <= 1'b0;
      module_errors <= '0;
      port_errors   <= '0;
    end else begin
      if (last_module_word) begin
        module_reject <= !module_ok_next;
      end
      if (last_module_word && !module_ok_next && module_errors != 8'hFF) begin
        module_errors <= module_errors + 8'd1;
      end
      if (last_word && !port_ok_next && port_errors != 8'hFF) begin
        port_errors <= port_errors + 8'd1;
      end
    end
  end

endmodule
