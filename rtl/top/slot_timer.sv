// ============================================================================
// slot_timer.sv : slot phase counter and slot count
// ============================================================================

module slot_timer
  import msched_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,
  output logic [PHASE_BITS-1:0] phase,
  output logic [15:0]           slot_count,
  output logic                  slot_start
);

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(SLOT_CYCLES - 1);

  logic [PHASE_BITS-1:0] word_phase;
  logic                  word_active;

  // Phase of the word sampled at the next edge
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase      <= '0;
      slot_count <= '0;
    end else if (phase == LAST_PHASE) begin
      phase      <= '0;
      slot_count <= slot_count + 16'd1;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Phase of the word held in the port registers
  always_ff @(posedge clk) begin
    word_phase <= phase;
  end

  // The port registers hold no report word in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_active <= 1'b0;
      slot_start  <= 1'b0;
    end else begin
      word_active <= 1'b1;
      slot_start  <= word_active && (word_phase == LAST_PHASE);
    end
  end

endmodule
