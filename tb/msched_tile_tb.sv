// ============================================================================
// msched_tile_tb.sv : vector testbench of one port-matching tile
// ============================================================================

module msched_tile_tb;
  import msched_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // ring_clk rises a quarter period after the clk edge of every ninth line
  // and falls four lines later, so the generator knows each ring edge.
  localparam int RING_DIVIDE    = 9;
  localparam int RING_FALL_LINE = 4;
  localparam int TEST_PAUSE_PS  = 2000;
  localparam int MAX_REPORTS    = 12;
  localparam int FIELDS         = 17;

  localparam int FIELD_WIDTHS [FIELDS] = '{1, 1, 1, 1, 32, 1, 1, 1, 2, 1, 1, 1, 4, 16, 1, 1, 2};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        clk;
  logic                        ring_clk;
  logic                        srst_n;
  logic                        ring_srst_n;
  logic                        slot_start;
  logic                        wld_valid;
  logic [3:0]                  wld_word;
  logic [REPORT_WORD_BITS-1:0] wld_data;
  logic                        wld_drop;
  logic                        pm_valid;
  logic [PORTS-1:0]            pm_match;
  logic [PORTS*PORT_BITS-1:0]  pm_port;
  logic                        ring_in_valid;
  logic [7:0]                  ring_in_data;
  logic                        ring_out_valid;
  logic [7:0]                  ring_out_data;
  logic                        test_mode;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  msched_tile dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  vector_path;
  real    period_ns;
  real    period_ps;
  longint origin_ps;
  int     vector_fd;
  int     line_no;
  int     line_index;
  int     checked_lines;
  int     result_count;

  // One line of the vector file
  logic [3:0]                  field_srst_n;
  logic [3:0]                  field_slot_start;
  logic [3:0]                  field_wld_valid;
  logic [3:0]                  field_wld_word;
  logic [REPORT_WORD_BITS-1:0] field_wld_data;
  logic [3:0]                  field_wld_drop;
  logic [3:0]                  field_ring_srst_n;
  logic [3:0]                  field_ring_in_valid;
  logic [7:0]                  field_ring_in_data;
  logic [3:0]                  field_test_mode;
  logic [3:0]                  field_check;
  logic [3:0]                  field_pm_valid;
  logic [PORTS-1:0]            field_pm_match;
  logic [PORTS*PORT_BITS-1:0]  field_pm_port;
  logic [3:0]                  field_ring_check;
  logic [3:0]                  field_ring_out_valid;
  logic [7:0]                  field_ring_out_data;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  `include "bench_util.svh"

  function automatic longint edge_ps(int index);
    return clock_edge_ps(origin_ps, period_ps, index);
  endfunction

  // ==========================================================================
  // Vector file
  // ==========================================================================

  // Returns 1 with the next data line, 0 at the end of the file and -1 with
  // a line that does not match the field widths.
  function automatic int read_line(output string line);
    int  length;
    int  field;
    int  digits;
    byte character;
    bit  data_seen;

    data_seen = (line_index > 0);
    forever begin
      if ($fgets(line, vector_fd) == 0) return 0;
      line_no++;
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r")) length--;
      if (length > 0 && line[0] == "#") begin
        if (data_seen) return -1;
        continue;
      end
      break;
    end

    field  = 0;
    digits = 0;
    for (int c = 0; c <= length; c++) begin
      character = (c == length) ? " " : line[c];
      if (character == " ") begin
        if (field >= FIELDS || digits != FIELD_WIDTHS[field]) return -1;
        field++;
        digits = 0;
      end else if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")) begin
        digits++;
      end else begin
        return -1;
      end
    end
    return (field == FIELDS) ? 1 : -1;
  endfunction

  task automatic open_vectors();
    int    fd;
    int    lines;
    string line;

    vector_path = {"tests/cases/tile_", test_name, ".vec"};
    vector_fd = $fopen(vector_path, "r");
    if (vector_fd == 0) finish_fail({"cannot open ", vector_path});

    // Watchdog from the length of the file
    fd    = $fopen(vector_path, "r");
    lines = 0;
    while ($fgets(line, fd) != 0) lines++;
    $fclose(fd);
    start_watchdog(real'(lines + 200) * period_ns + 1000.0);
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs launched by the last clk edge and the last ring edge
  task automatic compare_outputs();
    string where;

    where = $sformatf("%s line %0d", vector_path, line_no);
    if (field_check[0]) begin
      checked_lines++;
      if (pm_valid !== field_pm_valid[0] || pm_match !== field_pm_match)
        report_error($sformatf("%s: expected pm_valid %b pm_match %h, got %b %h",
                               where, field_pm_valid[0], field_pm_match, pm_valid, pm_match));
      if (pm_valid === 1'b1) result_count++;
    end
    if (field_check[1] && pm_port !== field_pm_port)
      report_error($sformatf("%s: expected pm_port %h, got %h", where, field_pm_port, pm_port));
    if (field_ring_check[0] && (ring_out_valid !== field_ring_out_valid[0] || ring_out_data !== field_ring_out_data))
      report_error($sformatf("%s: expected ring_out valid %b data %h, got %b %h",
                             where, field_ring_out_valid[0], field_ring_out_data, ring_out_valid, ring_out_data));
    if (scan_out !== '0)
      report_error($sformatf("%s: scan_out %h before the chains are stitched", where, scan_out));
    stop_on_errors(where);
  endtask

  // ==========================================================================
  // Line loop
  // ==========================================================================

  task automatic run_vectors();
    string line;
    int    status;

    forever begin
      status = read_line(line);
      if (status == 0) break;
      if (status < 0) finish_fail($sformatf("%s line %0d: cannot parse", vector_path, line_no));
      void'($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    field_srst_n, field_slot_start, field_wld_valid, field_wld_word, field_wld_data,
                    field_wld_drop, field_ring_srst_n, field_ring_in_valid, field_ring_in_data,
                    field_test_mode, field_check, field_pm_valid, field_pm_match, field_pm_port,
                    field_ring_check, field_ring_out_valid, field_ring_out_data));
      if (field_srst_n > 1 || field_slot_start > 1 || field_wld_valid > 1 || field_wld_drop > 1 ||
          field_ring_srst_n > 1 || field_ring_in_valid > 1 || field_test_mode > 1 || field_check > 3 ||
          field_pm_valid > 1 || field_ring_check > 1 || field_ring_out_valid > 1)
        finish_fail($sformatf("%s line %0d: flag field out of range", vector_path, line_no));

      // Falling edge: judge, then drive the inputs of this line
      wait_until_ps(edge_ps(line_index) - longint'(period_ps / 2.0));
      clk = 1'b0;
      compare_outputs();

      // The test pins change only while both clocks are stopped low
      if (field_test_mode[0] !== test_mode) begin
        if (ring_clk !== 1'b0) finish_fail($sformatf("%s line %0d: test_mode changes while ring_clk is high", vector_path, line_no));
        #(TEST_PAUSE_PS);
        test_mode = field_test_mode[0];
        #(TEST_PAUSE_PS);
        origin_ps += 2 * TEST_PAUSE_PS;
      end

      srst_n        = field_srst_n[0];
      slot_start    = field_slot_start[0];
      wld_valid     = field_wld_valid[0];
      wld_word      = field_wld_word;
      wld_data      = field_wld_data;
      wld_drop      = field_wld_drop[0];
      ring_srst_n   = field_ring_srst_n[0];
      ring_in_valid = field_ring_in_valid[0];
      ring_in_data  = field_ring_in_data;

      wait_until_ps(edge_ps(line_index));
      clk = 1'b1;

      // Ring edge of this line
      wait_until_ps(edge_ps(line_index) + longint'(period_ps / 4.0));
      if (test_mode) ring_clk = 1'b0;
      else if (line_index % RING_DIVIDE == 0) ring_clk = 1'b1;
      else if (line_index % RING_DIVIDE == RING_FALL_LINE) ring_clk = 1'b0;

      line_index++;
    end

  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    srst_n        = 1'b0;
    ring_srst_n   = 1'b0;
    slot_start    = 1'b0;
    wld_valid     = 1'b0;
    wld_word      = '0;
    wld_data      = '0;
    wld_drop      = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    error_count   = 0;
    bench_failed  = 1'b0;
    checked_lines = 0;
    result_count  = 0;
    line_no       = 0;
    line_index    = 0;
    origin_ps     = 0;
    field_check      = '0;
    field_ring_check = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = period_ns * 1000.0;

    open_vectors();
    run_vectors();

    if (checked_lines == 0) finish_fail({vector_path, " has no checked line"});
    if (result_count == 0) finish_fail({vector_path, " produced no port-match result"});
    finish_pass();
  end

endmodule
