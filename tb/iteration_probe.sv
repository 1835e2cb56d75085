// ============================================================================
// iteration_probe.sv : iteration and grant latency probe around msched_tb
// ============================================================================

module iteration_probe;
  import msched_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ITERATION_BITS = $clog2(PORT_ITERATIONS);
  localparam int LAST_PORT_WORD = PORT_WORDS - 1;
  localparam int LAST_WORD      = SLOT_CYCLES - 1;

  msched_tb bench ();

  // ==========================================================================
  // Taps
  // ==========================================================================

  logic [3:0]                      loop_valid       [NUM_MODULES];
  logic [ITERATION_BITS-1:0]       start_iteration  [NUM_MODULES];
  logic [ITERATION_BITS-1:0]       update_iteration [NUM_MODULES];
  logic                            read_match       [NUM_MODULES];
  logic                            update_match     [NUM_MODULES];
  logic                            result_done      [NUM_MODULES];
  logic                            result_match     [NUM_MODULES];
  logic                            staging_last     [NUM_MODULES];
  logic                            wld_drop         [NUM_MODULES];
  logic [REPORT_WORD_BITS-1:0]     wld_data         [NUM_MODULES];
  logic                            matrix_copy      [NUM_MODULES];
  logic                            copy_match       [NUM_MODULES];
  logic                            copy_clean       [NUM_MODULES];
  logic                            pm_valid         [NUM_MODULES];
  logic [PORTS-1:0]                pm_match         [NUM_MODULES];
  logic [PORTS*PORT_BITS-1:0]      pm_port          [NUM_MODULES];
  logic                            word0_strobe     [NUM_MODULES];

`define PROBE_TAP(k) \
  assign loop_valid[k]       = bench.dut.u_tile``k``.u_match_ctl.loop_valid; \
  assign start_iteration[k]  = bench.dut.u_tile``k``.u_match_ctl.loop_iteration[0]; \
  assign update_iteration[k] = bench.dut.u_tile``k``.u_match_ctl.loop_iteration[3]; \
  assign read_match[k]       = bench.dut.u_tile``k``.u_match_ctl.read_match; \
  assign update_match[k]     = bench.dut.u_tile``k``.u_match_ctl.update_match; \
  assign result_done[k]      = bench.dut.u_tile``k``.u_match_ctl.result_done; \
  assign result_match[k]     = bench.dut.u_tile``k``.u_match_ctl.result_match; \
  assign staging_last[k]     = bench.dut.u_tile``k``.u_wt_store.staging_load[LAST_PORT_WORD]; \
  assign wld_drop[k]         = bench.dut.u_tile``k``.u_wt_store.wld_drop_q; \
  assign wld_data[k]         = bench.dut.u_tile``k``.u_wt_store.wld_data_q; \
  assign matrix_copy[k]      = bench.dut.u_tile``k``.u_wt_store.matrix_copy; \
  assign copy_match[k]       = bench.dut.u_tile``k``.u_wt_store.copy_match; \
  assign copy_clean[k]       = bench.dut.u_tile``k``.u_wt_store.copy_clean; \
  assign pm_valid[k]         = bench.dut.u_tile``k``.pm_valid; \
  assign pm_match[k]         = bench.dut.u_tile``k``.pm_match; \
  assign pm_port[k]          = bench.dut.u_tile``k``.pm_port; \
  assign word0_strobe[k]     = bench.dut.gen_module[k].u_gnt_fmt.word0_strobe;

  `PROBE_TAP(0)
  `PROBE_TAP(1)
  `PROBE_TAP(2)
  `PROBE_TAP(3)
  `PROBE_TAP(4)
  `PROBE_TAP(5)
  `PROBE_TAP(6)
  `PROBE_TAP(7)

`undef PROBE_TAP

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    longint                      pin_edge;
    logic [REPORT_WORD_BITS-1:0] data;
  } pin_word_t;

  typedef struct {
    bit                          valid;
    longint                      pin_edge;
    logic [PORTS-1:0]            match;
    logic [PORTS*PORT_BITS-1:0]  port;
  } report_tag_t;

  longint      edge_count;

  // Iterations, per tile and match in flight
  longint      iteration_start [NUM_MODULES][2][PORT_ITERATIONS];
  longint      update_edge     [NUM_MODULES][2];
  int          update_index    [NUM_MODULES][2];
  int          match_updates   [NUM_MODULES][2];
  int          iteration_count;
  int          iteration_min;
  int          iteration_max;
  int          stale_reads;
  int          match_count;
  int          match_min;
  int          match_max;

  // Reports along the pipeline, per IM
  int          word_index  [NUM_MODULES];
  pin_word_t   last_words  [NUM_MODULES][$];
  report_tag_t staged      [NUM_MODULES];
  report_tag_t matrix_tag  [NUM_MODULES][2];
  report_tag_t result_tag  [NUM_MODULES];
  report_tag_t format_tag  [NUM_MODULES];
  report_tag_t launched    [NUM_MODULES];
  int          word_check  [NUM_MODULES];
  int          carried     [NUM_MODULES];

  int          latency_count;
  int          latency_min;
  int          latency_max;
  int          carried_count;
  int          untraced;
  int          content_errors;

  initial begin
    edge_count      = 0;
    iteration_count = 0;
    iteration_min   = -1;
    iteration_max   = -1;
    stale_reads     = 0;
    match_count     = 0;
    match_min       = -1;
    match_max       = -1;
    latency_count   = 0;
    latency_min     = -1;
    latency_max     = -1;
    carried_count   = 0;
    untraced        = 0;
    content_errors  = 0;
    for (int k = 0; k < NUM_MODULES; k++) begin
      clear_reports(k);
      for (int m = 0; m < 2; m++) begin
        match_updates[k][m] = 0;
        update_index[k][m]  = -1;
      end
    end
  end

  function automatic void clear_reports(int k);
    word_index[k] = -1;
    last_words[k].delete();
    staged[k].valid        = 1'b0;
    matrix_tag[k][0].valid = 1'b0;
    matrix_tag[k][1].valid = 1'b0;
    result_tag[k].valid    = 1'b0;
    format_tag[k].valid    = 1'b0;
    word_check[k]          = 0;
  endfunction

  // ==========================================================================
  // Iteration timing in match_ctl
  // ==========================================================================

  // Every value below is read before the edge acts on it. A token seen in
  // stage 0 entered the loop at the previous edge, and a token seen in
  // stage 3 writes the matched masks at this edge. An iteration that starts
  // before the previous one of its match has written the masks counts as a
  // stale read.
  always @(posedge bench.clk) begin
    for (int k = 0; k < NUM_MODULES; k++) begin
      int m;
      int index;
      int cycles;

      if (loop_valid[k][0]) begin
        m     = int'(read_match[k]);
        index = int'(start_iteration[k]);
        iteration_start[k][m][index] = edge_count - 1;
        if (index > 0 && (update_index[k][m] != index - 1 || update_edge[k][m] > edge_count - 1)) stale_reads++;
      end

      if (loop_valid[k][3]) begin
        m      = int'(update_match[k]);
        index  = int'(update_iteration[k]);
        update_edge[k][m]  = edge_count;
        update_index[k][m] = index;
        cycles = int'(edge_count - iteration_start[k][m][index]);
        iteration_count++;
        if (iteration_min < 0 || cycles < iteration_min) iteration_min = cycles;
        if (cycles > iteration_max) iteration_max = cycles;
        match_updates[k][m] = (index == 0) ? 1 : match_updates[k][m] + 1;
      end

      if (result_done[k]) begin
        m = int'(result_match[k]);
        match_count++;
        if (match_min < 0 || match_updates[k][m] < match_min) match_min = match_updates[k][m];
        if (match_updates[k][m] > match_max) match_max = match_updates[k][m];
      end
    end
  end

  // ==========================================================================
  // Report to grant word 0, traced per IM
  // ==========================================================================

  // Stages are handled from the grant end back to the pins, so each reads
  // the tag that the stage before it left at an earlier edge.
  always @(posedge bench.clk) begin
    edge_count <= edge_count + 1;

    for (int k = 0; k < NUM_MODULES; k++) begin
      logic [GRANT_WORD_BITS-1:0] word;

      if (!bench.rst_n) begin
        clear_reports(k);
        continue;
      end

      // Grant words 0 and 1 must carry the traced result
      if (word_check[k] > 0) begin
        word = bench.gnt_data[GRANT_WORD_BITS*k +: GRANT_WORD_BITS];
        if (bench.gnt_valid[k] !== 1'b1 || bench.gnt_sof[k] !== (word_check[k] == 1)) content_errors++;
        for (int b = 0; b < 8; b++) begin
          int g;
          g = 8 * (word_check[k] - 1) + b;
          if (word[8*b+7]) begin
            carried[k]++;
            if (!launched[k].match[g] || word[8*b +: PORT_BITS] !== launched[k].port[PORT_BITS*g +: PORT_BITS])
              content_errors++;
          end else if (word[8*b +: 8] !== 8'h00) begin
            content_errors++;
          end
        end
        if (word_check[k] == 2) begin
          if (carried[k] > 0) carried_count++;
          word_check[k] = 0;
        end else begin
          word_check[k]++;
        end
      end

      // Launch of grant word 0 from the formatter's result register
      if (word0_strobe[k] && format_tag[k].valid) begin
        int latency;
        latency = int'(edge_count - format_tag[k].pin_edge);
        latency_count++;
        if (latency_min < 0 || latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        launched[k]         = format_tag[k];
        format_tag[k].valid = 1'b0;
        word_check[k]       = 1;
        carried[k]          = 0;
      end

      // Result register in gnt_fmt
      if (pm_valid[k]) begin
        format_tag[k]       = result_tag[k];
        format_tag[k].match = pm_match[k];
        format_tag[k].port  = pm_port[k];
      end

      // Tile result register
      if (result_done[k]) result_tag[k] = matrix_tag[k][result_match[k]];

      // Staging copied into a matrix, or zeros
      if (matrix_copy[k]) begin
        matrix_tag[k][copy_match[k]]       = staged[k];
        matrix_tag[k][copy_match[k]].valid = staged[k].valid && copy_clean[k];
        staged[k].valid = 1'b0;
      end

      // Last port word into staging, matched to its pin word by data
      if (staging_last[k] && !wld_drop[k]) begin
        staged[k].valid = 1'b0;
        while (last_words[k].size() > 0 && !staged[k].valid) begin
          pin_word_t candidate;
          candidate = last_words[k].pop_front();
          if (candidate.data === wld_data[k]) begin
            staged[k].valid    = 1'b1;
            staged[k].pin_edge = candidate.pin_edge;
          end
        end
        if (!staged[k].valid) untraced++;
      end

      // Word 17 at the pins, counted from rpt_sof
      if (bench.rpt_valid[k] === 1'b1) begin
        if (bench.rpt_sof[k] === 1'b1) word_index[k] = 0;
        else if (word_index[k] >= 0) word_index[k]++;
        if (word_index[k] == LAST_WORD)
          last_words[k].push_back('{pin_edge: edge_count, data: bench.rpt_data[REPORT_WORD_BITS*k +: REPORT_WORD_BITS]});
      end else begin
        word_index[k] = -1;
      end
    end
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  final begin
    $display("PROBE iterations %0d cycles_min %0d cycles_max %0d stale_reads %0d",
             iteration_count, iteration_min, iteration_max, stale_reads);
    $display("PROBE matches %0d iterations_min %0d iterations_max %0d", match_count, match_min, match_max);
    $display("PROBE reports %0d latency_min %0d latency_max %0d carrying_grants %0d untraced %0d content_errors %0d",
             latency_count, latency_min, latency_max, carried_count, untraced, content_errors);
  end

endmodule
