// ============================================================================
// msched_tile_tb.sv : testbench of one port-matching tile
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

  // Directed crossing run, in lines and ring edges
  localparam int RESET_LINES       = 18;
  localparam int FIRST_WORD_LINE   = 8;
  localparam int FIRST_SLOT_LINE   = 19;
  localparam int RESULT_DELAY      = (MATCHES_IN_FLIGHT == 1) ? 19 : 35;
  localparam int CORE_RESET_LINES  = 5;
  localparam int RING_RESET_EDGES  = 4;
  localparam int RING_RESET_DELAYS = 4;
  localparam int SNAP_POLLS        = 8;
  localparam int CROSSING_LINES    = 10000;

  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_SNAP       = 8'h04;
  localparam logic [7:0] ADDR_PAIR_COUNT = 8'h05;
  localparam logic [7:0] ADDR_LAST_MATCH = 8'h06;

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

  // Directed run: planned inputs and captured outputs
  int          reset_from;
  int          reset_to;
  int          earlier_release;
  int          dropped_report;
  int          ring_next_free;
  int          part_errors;
  bit          ring_reset_plan  [int];
  logic [8:0]  ring_byte_plan   [int];
  logic [8:0]  ring_out_seen    [int];
  logic [15:0] result_match     [int];
  logic [63:0] result_port      [int];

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
  // Directed run: errors
  // ==========================================================================

  // Each part of the run reports its first error only, and the next part
  // starts from its own resets.
  function automatic void part_error(string text);
    if (error_count == part_errors) report_error(text);
  endfunction

  // ==========================================================================
  // Directed run: line driver
  // ==========================================================================

  // Port weights W[g][h] = g+1 for h <= g, so pairing decides the first
  // iteration and the match size depends on CTRL bit 1
  function automatic logic [REPORT_WORD_BITS-1:0] triangle_word(int word);
    logic [PORT_WORDS*REPORT_WORD_BITS-1:0] weights;

    weights = '0;
    for (int g = 0; g < PORTS; g++) begin
      for (int h = 0; h <= g; h++) weights[WEIGHT_BITS * (PORTS * g + h) +: WEIGHT_BITS] = WEIGHT_BITS'(g + 1);
    end
    return weights[REPORT_WORD_BITS * word +: REPORT_WORD_BITS];
  endfunction

  // Slot starts and port words follow the top's timing from the release of
  // the running epoch, and stop one line before the next planned reset.
  task automatic drive_core(int line);
    int  release_line;
    int  offset;
    bit  running;

    srst_n     = !(line >= reset_from && line < reset_to);
    slot_start = 1'b0;
    wld_valid  = 1'b0;
    wld_word   = '0;
    wld_data   = '0;
    wld_drop   = 1'b0;

    release_line = (line >= reset_to) ? reset_to : earlier_release;
    running      = (line >= reset_to) || (line + 1 < reset_from);
    if (!running) return;

    offset = line - release_line;
    if (offset >= FIRST_WORD_LINE && (offset - FIRST_WORD_LINE) % SLOT_CYCLES < PORT_WORDS) begin
      wld_valid = 1'b1;
      wld_word  = 4'((offset - FIRST_WORD_LINE) % SLOT_CYCLES);
      wld_data  = triangle_word((offset - FIRST_WORD_LINE) % SLOT_CYCLES);
    end
    if (offset >= FIRST_SLOT_LINE && (offset - FIRST_SLOT_LINE) % SLOT_CYCLES == 0) begin
      slot_start = 1'b1;
      wld_drop   = (line >= reset_to) && ((offset - FIRST_SLOT_LINE) / SLOT_CYCLES == dropped_report);
    end
  endtask

  // One clk line: capture the outputs of the last edges, drive the planned
  // inputs, then the clk edge and the ring edge of the line
  task automatic directed_line();
    int ring_index;

    wait_until_ps(edge_ps(line_index) - longint'(period_ps / 2.0));
    clk = 1'b0;
    if (pm_valid === 1'b1) begin
      result_match[line_index - 1] = pm_match;
      result_port[line_index - 1]  = pm_port;
    end
    if (line_index > 0 && line_index % RING_DIVIDE == 0)
      ring_out_seen[line_index / RING_DIVIDE - 1] = {ring_out_valid, ring_out_data};

    drive_core(line_index);
    if (line_index % RING_DIVIDE == 0) begin
      ring_index  = line_index / RING_DIVIDE;
      ring_srst_n = !ring_reset_plan.exists(ring_index);
      {ring_in_valid, ring_in_data} = ring_byte_plan.exists(ring_index) ? ring_byte_plan[ring_index] : 9'h000;
    end

    wait_until_ps(edge_ps(line_index));
    clk = 1'b1;

    wait_until_ps(edge_ps(line_index) + longint'(period_ps / 4.0));
    if (line_index % RING_DIVIDE == 0) ring_clk = 1'b1;
    else if (line_index % RING_DIVIDE == RING_FALL_LINE) ring_clk = 1'b0;

    line_index++;
  endtask

  task automatic step_to(int line);
    while (line_index < line) directed_line();
  endtask

  // ==========================================================================
  // Directed run: core resets and results
  // ==========================================================================

  // Plans srst_n low for CORE_RESET_LINES lines, released at the first line
  // at or after the earliest line whose index modulo 9 is the given residue
  // (any residue for -1), and returns the release line.
  function automatic int plan_core_reset(int earliest, int residue);
    int release_line;

    release_line = earliest;
    while (residue >= 0 && release_line % RING_DIVIDE != residue) release_line++;
    earlier_release = reset_to;
    reset_from      = release_line - CORE_RESET_LINES;
    reset_to        = release_line;
    return release_line;
  endfunction

  function automatic int result_line(int release_line, int report);
    return release_line + FIRST_SLOT_LINE + SLOT_CYCLES * report + RESULT_DELAY;
  endfunction

  task automatic get_result(input int release_line, input int report, input string where,
                            output logic [15:0] match, output logic [63:0] port);
    int line;

    line = result_line(release_line, report);
    step_to(line + 2);
    match = 'x;
    port  = 'x;
    if (!result_match.exists(line)) begin
      part_error($sformatf("%s: no port-match result of report %0d at line %0d", where, report, line));
      return;
    end
    match = result_match[line];
    port  = result_port[line];
  endtask

  // ==========================================================================
  // Directed run: ring frames
  // ==========================================================================

  function automatic int ring_edge_ahead();
    int edge_index;

    edge_index = (line_index + RING_DIVIDE - 1) / RING_DIVIDE;
    return (ring_next_free > edge_index) ? ring_next_free : edge_index;
  endfunction

  // Plans a frame for hop count 0 from the given ring edge (the next free
  // one for -1) and returns that edge
  task automatic plan_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            input int first, output int placed);
    logic [7:0] frame [4];

    placed = (first < 0) ? ring_edge_ahead() : first;
    if (placed < ring_edge_ahead())
      finish_fail($sformatf("frame planned at ring edge %0d, already passed or taken", placed));
    frame = '{write ? 8'h80 : 8'h00, address, data[7:0], data[15:8]};
    for (int k = 0; k < 4; k++) ring_byte_plan[placed + k] = {1'b1, frame[k]};
    ring_next_free = placed + 4;
  endtask

  // The tile registers ring_srst_n once, so it accepts bytes again from the
  // second edge after the last low sample.
  function automatic void plan_ring_reset(int first, int length);
    for (int k = 0; k < length; k++) ring_reset_plan[first + k] = 1'b1;
    if (ring_next_free < first + length + 1) ring_next_free = first + length + 1;
  endfunction

  task automatic finish_frame(input int first, input bit write, input logic [7:0] address, input string where,
                              output logic [15:0] value);
    step_to(RING_DIVIDE * (first + 4) + 1);
    if (ring_out_seen[first] !== {1'b1, write ? 8'hC0 : 8'h40} || ring_out_seen[first + 1] !== {1'b1, address})
      part_error($sformatf("%s: frame at ring edge %0d to address %h returned %h %h, not acknowledged",
                             where, first, address, ring_out_seen[first], ring_out_seen[first + 1]));
    value = {ring_out_seen[first + 3][7:0], ring_out_seen[first + 2][7:0]};
  endtask

  task automatic read_register(input logic [7:0] address, input string where, output logic [15:0] value);
    int first;

    plan_frame(1'b0, address, 16'h0000, -1, first);
    finish_frame(first, 1'b0, address, where, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input string where);
    int          first;
    logic [15:0] unused;

    plan_frame(1'b1, address, data, -1, first);
    finish_frame(first, 1'b1, address, where, unused);
  endtask

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_CTRL:       return "CTRL";
      ADDR_SNAP:       return "SNAP";
      ADDR_PAIR_COUNT: return "PAIR_COUNT";
      ADDR_LAST_MATCH: return "LAST_MATCH";
      default:         return $sformatf("register %h", address);
    endcase
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string where);
    logic [15:0] value;

    read_register(address, where, value);
    if (value !== expected)
      part_error($sformatf("%s: %s reads %h at line %0d, expected %h", where, register_name(address), value, line_index, expected));
  endtask

  // Polls SNAP until the requested snapshot has completed
  task automatic take_snapshot(input string where);
    logic [15:0] value;

    write_register(ADDR_SNAP, 16'h0001, where);
    for (int poll = 0; poll < SNAP_POLLS; poll++) begin
      read_register(ADDR_SNAP, where, value);
      if (value === 16'h0000) return;
    end
    part_error($sformatf("%s: SNAP still reads %h at line %0d, %0d reads after the request", where, value, line_index, SNAP_POLLS));
  endtask

  task automatic reset_ring();
    plan_ring_reset(ring_edge_ahead(), RING_RESET_EDGES + 1);
    step_to(RING_DIVIDE * ring_next_free);
  endtask

  // ==========================================================================
  // Directed run: core reset with a snapshot held
  // ==========================================================================

  // After one snapshot since the ring reset, a core reset must not change
  // the snapshot registers or raise SNAP (interface specification, 6.7).
  // Back-to-back reads sample SNAP every fourth ring edge, so each of the
  // four resets is released one ring edge later against the reads.
  task automatic check_core_reset_snapshot();
    string       where;
    logic [15:0] pair_count;
    logic [15:0] last_match;
    int          release_line;

    where = "snapshot over a core reset";
    reset_ring();
    step_to(line_index + 4 * SLOT_CYCLES);
    take_snapshot(where);
    read_register(ADDR_PAIR_COUNT, where, pair_count);
    read_register(ADDR_LAST_MATCH, where, last_match);
    if (pair_count === 16'h0000 || last_match === 16'h0000)
      part_error($sformatf("%s: PAIR_COUNT %h and LAST_MATCH %h after a snapshot of traffic", where, pair_count, last_match));

    // SNAP read back to back from before each reset to 200 ns after it
    for (int phase = 0; phase < 4; phase++) begin
      release_line = plan_core_reset(RING_DIVIDE * (ring_edge_ahead() + 2 + phase) + 2, -1);
      while (line_index < release_line + 180) expect_register(ADDR_SNAP, 16'h0000, where);
      expect_register(ADDR_PAIR_COUNT, pair_count, where);
      expect_register(ADDR_LAST_MATCH, last_match, where);
    end

    step_to(line_index + 4 * SLOT_CYCLES);
    expect_register(ADDR_SNAP, 16'h0000, where);
    expect_register(ADDR_PAIR_COUNT, pair_count, where);
    expect_register(ADDR_LAST_MATCH, last_match, where);
  endtask

  // ==========================================================================
  // Directed run: CTRL write just after the first slot start
  // ==========================================================================

  // Report 0 after a core reset, under the CTRL value that the ring held
  // well before the reset
  task automatic reference_match(input logic [15:0] ctrl, input string where,
                                 output logic [15:0] match, output logic [63:0] port);
    int release_line;

    write_register(ADDR_CTRL, ctrl, where);
    expect_register(ADDR_CTRL, ctrl, where);
    release_line = plan_core_reset(line_index + 6 * RING_DIVIDE, -1);
    get_result(release_line, 0, where, match, port);
  endtask

  // A write whose byte 3 reaches the tile after slot 1's slot_start was
  // launched must leave the match of report 0 on the old value, and governs
  // report 2 at the latest (interface specification, 6.6). Report 1 is
  // dropped, so either choice for it gives an empty match.
  task automatic check_first_slot_write();
    string       where;
    logic [15:0] old_match;
    logic [63:0] old_port;
    logic [15:0] new_match;
    logic [63:0] new_port;
    logic [15:0] match;
    logic [63:0] port;
    int          release_line;
    int          byte3_line;
    int          first;
    real         after_ns;

    where          = "CTRL write after the first slot start";
    dropped_report = 1;
    reference_match(16'h0003, where, old_match, old_port);
    reference_match(16'h0000, where, new_match, new_port);
    if (old_match === new_match)
      finish_fail($sformatf("%s: report 0 gives match %h under CTRL 3 and CTRL 0", where, old_match));

    // Byte 3 a quarter period after the launching edge, or one period later
    for (int late = 0; late < 2; late++) begin
      write_register(ADDR_CTRL, 16'h0003, where);
      expect_register(ADDR_CTRL, 16'h0003, where);
      release_line = plan_core_reset(line_index + 6 * RING_DIVIDE, late == 0 ? 0 : RING_DIVIDE - 1);
      byte3_line   = release_line + FIRST_SLOT_LINE - 1 + late;
      plan_frame(1'b1, ADDR_CTRL, 16'h0000, byte3_line / RING_DIVIDE - 3, first);
      after_ns     = (real'(late) + 0.25) * period_ns;

      get_result(release_line, 0, where, match, port);
      if (match !== old_match || port !== old_port)
        part_error($sformatf("%s: report 0 matched %h ports %h with byte 3 %0.3f ns after slot 1 was launched, expected %h ports %h as under CTRL 3",
                               where, match, port, after_ns, old_match, old_port));
      get_result(release_line, 1, where, match, port);
      if (match !== '0)
        part_error($sformatf("%s: dropped report 1 matched %h", where, match));
      get_result(release_line, 2, where, match, port);
      if (match !== new_match || port !== new_port)
        part_error($sformatf("%s: report 2 matched %h ports %h, expected %h ports %h as under CTRL 0",
                               where, match, port, new_match, new_port));
      expect_register(ADDR_CTRL, 16'h0000, where);
    end
    dropped_report = -1;
  endtask

  // ==========================================================================
  // Directed run: ring reset with a snapshot pending
  // ==========================================================================

  // A ring reset that meets a pending snapshot drops it, whatever the core
  // has done with it (interface specification, 7.2 and 8). The tile samples
  // ring_srst_n low from 0 to 3 ring edges after byte 3 of the SNAP write,
  // with byte 3 on either ring edge of a slot.
  task automatic check_ring_reset_snapshot();
    string       where;
    logic [15:0] value;
    int          first;
    int          placed;
    int          byte3_edge;

    for (int trial = 0; trial < 2 * RING_RESET_DELAYS; trial++) begin
      where = $sformatf("ring reset %0d ring edge(s) after a SNAP write", trial % RING_RESET_DELAYS);
      step_to(line_index + 3 * SLOT_CYCLES);
      first = ring_edge_ahead();
      if ((first + 3) % 2 != trial / RING_RESET_DELAYS) first++;
      plan_frame(1'b1, ADDR_SNAP, 16'h0001, first, placed);
      byte3_edge = placed + 3;
      plan_ring_reset(byte3_edge + trial % RING_RESET_DELAYS, RING_RESET_EDGES);
      step_to(RING_DIVIDE * ring_next_free);

      expect_register(ADDR_SNAP, 16'h0000, where);
      expect_register(ADDR_PAIR_COUNT, 16'h0000, where);
      expect_register(ADDR_LAST_MATCH, 16'h0000, where);
      step_to(line_index + 6 * SLOT_CYCLES);
      expect_register(ADDR_SNAP, 16'h0000, where);
      expect_register(ADDR_PAIR_COUNT, 16'h0000, where);
      expect_register(ADDR_LAST_MATCH, 16'h0000, where);
    end

    // The handshake still serves a request
    where = "snapshot after the ring resets";
    take_snapshot(where);
    read_register(ADDR_PAIR_COUNT, where, value);
    if (value === 16'h0000) part_error($sformatf("%s: PAIR_COUNT reads 0 after a snapshot of traffic", where));
  endtask

  // ==========================================================================
  // Directed run: sequence
  // ==========================================================================

  task automatic run_crossing();
    string failed;

    start_watchdog(real'(CROSSING_LINES) * period_ns);
    reset_from      = 0;
    reset_to        = RESET_LINES;
    earlier_release = 0;
    dropped_report  = -1;
    ring_next_free  = 0;

    // Every part runs, and the first failing one is named at the end
    part_errors = error_count;
    check_core_reset_snapshot();
    if (error_count > part_errors && failed == "") failed = "the snapshot over a core reset";
    part_errors = error_count;
    check_first_slot_write();
    if (error_count > part_errors && failed == "") failed = "the CTRL write after the first slot start";
    part_errors = error_count;
    check_ring_reset_snapshot();
    if (error_count > part_errors && failed == "") failed = "the ring reset with a snapshot pending";
    stop_on_errors(failed);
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

    if (test_name == "crossing") begin
      run_crossing();
    end else begin
      open_vectors();
      run_vectors();
      if (checked_lines == 0) finish_fail({vector_path, " has no checked line"});
      if (result_count == 0) finish_fail({vector_path, " produced no port-match result"});
    end
    finish_pass();
  end

endmodule
