// ============================================================================
// msched_tb.sv : self-checking testbench of the scheduler top
// ============================================================================

module msched_tb;
  import msched_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RING_PERIOD_PS  = 10000;
  localparam int RING_OFFSET_PS  = 550;
  localparam int RING_LATENCY    = 10;
  localparam int SHIFT_PERIOD_PS = 1250;
  localparam int HISTORY         = 16;
  localparam int MAX_REPORTS     = 24;
  localparam int RING_STAGES     = 10;

  // The power window opens after SHIFT_SETTLE shift cycles, by which time
  // random data has filled every chain flop that one netlist holds (the
  // top's second segment of a chain ends about 910 flops from scan_in: two
  // top segments of about 251 and u_tile0's chain of 406).
  localparam int SHIFT_CYCLES    = 1500;
  localparam int SHIFT_SETTLE    = 1000;

  // A capture window opens with invalid bytes until the ring reset pipeline
  // (two synchronizer flops, the distribution register and the tile's
  // register) and every node's frame position have been reloaded after the
  // chains filled them with scan data.
  localparam int RING_FLUSH      = 4;
  localparam int RING_FRAMES     = 2;
  localparam int CAPTURE_PULSES  = RING_FLUSH + 4 * RING_FRAMES + RING_STAGES;

  // Group clock of each ring register, from ring_in to ring_out
  localparam int RING_STAGE_GROUP [RING_STAGES] = '{0, 0, 0, 1, 1, 2, 2, 3, 3, 0};

  localparam logic [15:0] TOP_ID_VALUE  = 16'h5C00 + 16'(MATCHES_IN_FLIGHT);
  localparam logic [15:0] TILE_ID_VALUE = 16'h5C10 + 16'(MATCHES_IN_FLIGHT);

  // Reads of the top ID (hop 0) and the ID of u_tile0 (hop 1)
  localparam logic [7:0] TOP_READ  [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  localparam logic [7:0] TILE_READ [4] = '{8'h01, 8'h00, 8'h00, 8'h00};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                                    clk;
  logic                                    ring_clk;
  logic                                    rst_n;
  logic                                    ring_rst_n;
  logic [NUM_MODULES-1:0]                  rpt_valid;
  logic [NUM_MODULES-1:0]                  rpt_sof;
  logic [NUM_MODULES*REPORT_WORD_BITS-1:0] rpt_data;
  logic [NUM_MODULES-1:0]                  gnt_valid;
  logic [NUM_MODULES-1:0]                  gnt_sof;
  logic [NUM_MODULES*GRANT_WORD_BITS-1:0]  gnt_data;
  logic                                    ring_in_valid;
  logic [7:0]                              ring_in_data;
  logic                                    ring_out_valid;
  logic [7:0]                              ring_out_data;
  logic                                    test_mode;
  logic                                    scan_en;
  logic [SCAN_CHAINS-1:0]                  scan_in;
  logic                                    scan_clk0_out;
  logic [SCAN_CHAINS-1:0]                  scan_out;
  logic                                    scan_clk3_out;

  msched_top dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================

  bit    vector_run;
  real   period_ns;

  // Sampling points, half a period before each edge
  event core_sample_event;
  event ring_sample_event;

  // Core clock
  longint core_origin_ps;
  real    core_period_ps;
  int     core_local;
  int     core_edge;

  // Core reset history, as edge indices of clk
  bit     core_rst_previous;
  int     core_assert_edge;
  int     core_release_edge;
  bit     core_armed;

  // Grant message tracking
  int          message_words  [NUM_MODULES];
  logic [63:0] message_data   [NUM_MODULES][3];
  int          message_start  [NUM_MODULES];
  int          message_total  [NUM_MODULES];
  int          message_first  [NUM_MODULES];
  int          last_start     [NUM_MODULES];
  int          grant_slot     [NUM_MODULES][HISTORY];
  logic [3:0]  grant_module   [NUM_MODULES][HISTORY];

  // Workload figures
  longint interval_sum;
  int     interval_count;
  int     latency_max;
  longint port_grant_sum;
  int     port_grant_messages;
  // Power window of the workload: from the rise that launches the first
  // grant message to the end of the last one, cut to whole slots
  longint first_grant_ps;
  longint last_grant_end_ps;
  real    first_grant_period_ps;

  // Ring clock and history
  int   ring_edge;
  bit   ring_rst_previous;
  int   ring_assert_edge;
  bit   ring_armed;
  bit   ring_in_history  [32];
  bit   ring_rst_history [32];

  // Ring stimulus and capture outside vector runs
  typedef struct packed {
    logic       rst_n;
    logic       valid;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t  ring_script [$];
  logic [7:0]  ring_capture_data  [$];
  int          ring_capture_cycle [$];
  bit          ring_capture_on;
  bit          ring_idle_rst_n;

  // Vector files
  int    core_fd;
  int    ring_fd;
  int    core_line_no;
  int    ring_line_no;
  bit    core_data_seen;
  bit    ring_data_seen;
  bit    ring_file_open;
  int    core_checked;

  // Expected core outputs of the current line
  bit                                     expect_check;
  logic [NUM_MODULES-1:0]                 expect_valid;
  logic [NUM_MODULES-1:0]                 expect_sof;
  logic [NUM_MODULES*GRANT_WORD_BITS-1:0] expect_data;
  string                                  expect_where;

  // Expected ring outputs of the current line
  bit         ring_expect_check;
  logic       ring_expect_valid;
  logic [7:0] ring_expect_data;
  string core_path;
  string ring_path;

  // Group clock sequencer reference
  int       sequencer_state;
  bit [3:0] sequencer_clock;
  bit       sequencer_post;
  bit       sequencer_shifted;

  // Forwarded clock edges
  int     scan0_rises;
  int     scan3_rises;
  longint scan0_rise_ps [$];
  longint scan0_fall_ps [$];
  longint scan3_rise_ps [$];
  longint scan3_fall_ps [$];

  // Ring reference in the test modes, {valid, data} per register
  bit         ring_clock_hold;
  logic [8:0] ring_stage    [RING_STAGES];
  bit         ring_known    [RING_STAGES];
  logic [8:0] ring_feed     [$];
  logic [8:0] ring_sent     [$];
  logic [8:0] ring_returned [$];
  bit         ring_feed_due;
  bit         ring_group0_rose;
  int         capture_pulses;

  // ==========================================================================
  // Time and failure helpers
  // ==========================================================================

  `include "bench_util.svh"

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Core clock
  // ==========================================================================

  function automatic longint core_edge_ps(int index);
    return clock_edge_ps(core_origin_ps, core_period_ps, index);
  endfunction

  task automatic start_core_clock(real period_ps);
    core_period_ps = period_ps;
    core_origin_ps = now_ps();
    core_local     = 0;
  endtask

  // Expected outputs must be set before clk falls, because the falling
  // edge starts the judgement of the outputs launched by the last edge.
  task automatic core_fall();
    wait_until_ps(core_edge_ps(core_local) - longint'(core_period_ps / 2.0));
    clk = 1'b0;
    -> core_sample_event;
  endtask

  task automatic core_rise();
    note_core_reset(rst_n);
    wait_until_ps(core_edge_ps(core_local));
    clk = 1'b1;
    core_local++;
    core_edge++;
  endtask

  task automatic stop_core_clock();
    core_fall();
    #2000;
  endtask

  // Output checks, one place for every run
  always @(core_sample_event) begin
    if (test_mode) begin
      check_sequencer();
      check_test_ring();
    end else begin
      core_sample();
    end
    if (expect_check) compare_expected();
    stop_on_errors($sformatf("clk cycle %0d%s", core_edge, expect_where));
  end

  always @(posedge clk) begin
    if (test_mode) test_edge();
  end

  always @(negedge clk) begin
    if (test_mode) feed_test_ring();
  end

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  function automatic void note_core_reset(logic level);
    if (!level && core_rst_previous) begin
      core_assert_edge  = core_edge;
      core_release_edge = -1;
    end
    if (level && !core_rst_previous && core_assert_edge >= 0) core_release_edge = core_edge;
    core_rst_previous = level;
  endfunction

  function automatic void clear_messages();
    for (int i = 0; i < NUM_MODULES; i++) begin
      message_words[i] = 0;
      message_start[i] = -1;
      last_start[i]    = -1;
      for (int h = 0; h < HISTORY; h++) grant_slot[i][h] = -1;
    end
  endfunction

  function automatic void disarm_core();
    core_armed        = 1'b0;
    core_assert_edge  = -1;
    core_release_edge = -1;
    core_rst_previous = 1'b1;
    clear_messages();
  endfunction

  // ==========================================================================
  // Core output checks
  // ==========================================================================

  function automatic logic [7:0] grant_byte(int module_index, int input_index);
    return message_data[module_index][input_index / 8][8 * (input_index % 8) +: 8];
  endfunction

  function automatic void compare_expected();
    for (int i = 0; i < NUM_MODULES; i++) begin
      if (gnt_valid[i] !== expect_valid[i] || gnt_sof[i] !== expect_sof[i] ||
          gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS] !== expect_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS])
        report_error($sformatf("clk cycle %0d, grant stream %0d: expected valid %b sof %b data %h, got valid %b sof %b data %h",
                               core_edge, i, expect_valid[i], expect_sof[i],
                               expect_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS],
                               gnt_valid[i], gnt_sof[i], gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS]));
    end
  endfunction

  function automatic void core_sample();
    int                     launch;
    int                     slot_base;
    int                     phase;
    logic [NUM_MODULES-1:0] expected_valid;
    logic [NUM_MODULES-1:0] expected_sof;

    launch = core_edge - 1;

    // Scan outputs stay low in the functional mode
    if (core_local >= 2) begin
      if (scan_clk0_out !== 1'b0 || scan_clk3_out !== 1'b0 || scan_out !== '0)
        report_error($sformatf("clk cycle %0d: scan outputs not low (scan_clk0_out %b scan_clk3_out %b scan_out %h)",
                               core_edge, scan_clk0_out, scan_clk3_out, scan_out));
    end

    if (core_assert_edge < 0) return;

    // Reset still taking effect, so messages may be cut short
    if (launch < core_assert_edge + 3) begin
      if (core_armed) check_idle_lanes();
      clear_messages();
      return;
    end
    core_armed = 1'b1;

    // Slot structure from the reset release
    expected_valid = '0;
    expected_sof   = '0;
    if (core_release_edge >= 0) begin
      slot_base = core_release_edge + 3;
      if (launch >= slot_base) begin
        phase = (launch - slot_base) % SLOT_CYCLES;
        if (phase >= GRANT_PHASE && phase < GRANT_PHASE + 3) expected_valid = '1;
        if (phase == GRANT_PHASE) expected_sof = '1;
      end
    end
    if (gnt_valid !== expected_valid || gnt_sof !== expected_sof)
      report_error($sformatf("clk cycle %0d: grant framing off the slot schedule, expected gnt_valid %h gnt_sof %h, got %h %h",
                             core_edge, expected_valid, expected_sof, gnt_valid, gnt_sof));

    check_idle_lanes();
    track_messages();
  endfunction

  function automatic void check_idle_lanes();
    for (int i = 0; i < NUM_MODULES; i++) begin
      if (gnt_valid[i] !== 1'b1) begin
        if (gnt_sof[i] !== 1'b0)
          report_error($sformatf("clk cycle %0d, grant stream %0d: gnt_sof %b without gnt_valid", core_edge, i, gnt_sof[i]));
        if (gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS] !== '0)
          report_error($sformatf("clk cycle %0d, grant stream %0d: gnt_data %h outside a message",
                                 core_edge, i, gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS]));
      end
    end
  endfunction

  function automatic void track_messages();
    bit [NUM_MODULES-1:0] complete;

    complete = '0;
    for (int i = 0; i < NUM_MODULES; i++) begin
      if (gnt_valid[i] === 1'b1) begin
        if (gnt_sof[i] === 1'b1) begin
          if (message_words[i] != 0)
            report_error($sformatf("clk cycle %0d, grant stream %0d: gnt_sof after %0d word(s) of a message",
                                   core_edge, i, message_words[i]));
          message_words[i]   = 0;
          message_start[i]   = core_edge - 1;
          if (first_grant_ps < 0) begin
            first_grant_ps        = core_edge_ps(core_local - 1);
            first_grant_period_ps = core_period_ps;
          end
        end else if (message_words[i] == 0) begin
          report_error($sformatf("clk cycle %0d, grant stream %0d: gnt_valid without a message start", core_edge, i));
          continue;
        end
        message_data[i][message_words[i]] = gnt_data[GRANT_WORD_BITS*i +: GRANT_WORD_BITS];
        message_words[i]++;
        if (message_words[i] == 3) begin
          complete[i]      = 1'b1;
          last_grant_end_ps = core_edge_ps(core_local);
          message_words[i] = 0;
        end
      end else if (message_words[i] != 0) begin
        report_error($sformatf("clk cycle %0d, grant stream %0d: message ends after %0d word(s)",
                               core_edge, i, message_words[i]));
        message_words[i] = 0;
      end
    end
    if (complete != '0) check_messages(complete);
  endfunction

  // Content of the messages that ended at this sample, alone and across IMs
  function automatic void check_messages(bit [NUM_MODULES-1:0] complete);
    bit [127:0]  ports_used;
    bit [7:0]    port_modules;
    bit [7:0]    next_modules;
    int          slot;
    int          source;
    int          count;
    int          module_seen;
    logic [7:0]  grant;
    logic [63:0] word2;
    int          report_index;

    ports_used   = '0;
    port_modules = '0;
    next_modules = '0;
    for (int i = 0; i < NUM_MODULES; i++) begin
      if (!complete[i]) continue;
      word2 = message_data[i][2];
      slot  = -1;
      if (core_release_edge >= 0 && message_start[i] >= core_release_edge + 3 + GRANT_PHASE)
        slot = (message_start[i] - core_release_edge - 3 - GRANT_PHASE) / SLOT_CYCLES;

      // Word 2
      if (word2[63:19] !== '0 || word2[7:4] !== '0)
        report_error($sformatf("clk cycle %0d, grant stream %0d: reserved bits set in word 2 (%h)", core_edge, i, word2));
      if (!word2[3] && word2[2:0] !== '0)
        report_error($sformatf("clk cycle %0d, grant stream %0d: OM %0d of an invalid module grant", core_edge, i, word2[2:0]));
      if (slot >= 0 && word2[15:8] !== 8'(slot))
        report_error($sformatf("clk cycle %0d, grant stream %0d: sequence number %0d in slot %0d", core_edge, i, word2[15:8], slot));
      if (word2[3] && word2[16])
        report_error($sformatf("clk cycle %0d, grant stream %0d: module grant valid although the module part was rejected", core_edge, i));
      if (word2[3] && !word2[18])
        report_error($sformatf("clk cycle %0d, grant stream %0d: module grant valid although the IM was not enabled", core_edge, i));
      if (word2[3]) begin
        if (next_modules[word2[2:0]])
          report_error($sformatf("clk cycle %0d: OM %0d granted to two IMs in one module match", core_edge, word2[2:0]));
        next_modules[word2[2:0]] = 1'b1;
      end

      // Port grants
      count       = 0;
      module_seen = -1;
      for (int g = 0; g < PORTS; g++) begin
        grant = grant_byte(i, g);
        if (!grant[7]) begin
          if (grant !== '0)
            report_error($sformatf("clk cycle %0d, grant stream %0d: input %0d byte %h with valid low", core_edge, i, g, grant));
          continue;
        end
        count++;
        if (module_seen >= 0 && int'(grant[6:4]) != module_seen)
          report_error($sformatf("clk cycle %0d, grant stream %0d: port grants name OMs %0d and %0d", core_edge, i, module_seen, grant[6:4]));
        module_seen = int'(grant[6:4]);
        if (ports_used[grant[6:0]])
          report_error($sformatf("clk cycle %0d, grant stream %0d: OM %0d port %0d granted twice in one slot",
                                 core_edge, i, grant[6:4], grant[3:0]));
        ports_used[grant[6:0]] = 1'b1;
      end
      if (count > 0 && word2[17])
        report_error($sformatf("clk cycle %0d, grant stream %0d: %0d port grants although the port part was rejected", core_edge, i, count));
      if (module_seen >= 0) begin
        if (port_modules[module_seen])
          report_error($sformatf("clk cycle %0d: ports of OM %0d granted to two IMs in one slot", core_edge, module_seen));
        port_modules[module_seen] = 1'b1;
      end

      if (slot < 0) continue;

      // Port grants carry the OM announced L + 1 slots earlier
      source = slot - GRANT_DELAY_SLOTS - 1;
      if (count > 0) begin
        if (source < 0)
          report_error($sformatf("clk cycle %0d, grant stream %0d: port grants in slot %0d before any module grant", core_edge, i, slot));
        else if (grant_slot[i][source % HISTORY] == source) begin
          if (!grant_module[i][source % HISTORY][3] || int'(grant_module[i][source % HISTORY][2:0]) != module_seen)
            report_error($sformatf("clk cycle %0d, grant stream %0d: port grants name OM %0d, module grant of slot %0d was %s %0d",
                                   core_edge, i, module_seen, source,
                                   grant_module[i][source % HISTORY][3] ? "OM" : "invalid, OM",
                                   grant_module[i][source % HISTORY][2:0]));
        end
      end
      grant_slot[i][slot % HISTORY]   = slot;
      grant_module[i][slot % HISTORY] = word2[3:0];

      // Figures
      message_total[i]++;
      if (message_total[i] == 1) message_first[i] = int'(word2[15:8]);
      if (last_start[i] >= 0) begin
        interval_sum   += longint'(message_start[i]) - longint'(last_start[i]);
        interval_count++;
      end
      last_start[i] = message_start[i];
      // Latency from the edge that sampled word 17 of the granted report
      report_index = slot - GRANT_DELAY_SLOTS + 1;
      if (report_index >= 0)
        latency_max = max_int(latency_max, message_start[i] - (core_release_edge + 3 + SLOT_CYCLES * report_index + SLOT_CYCLES - 1));
      if (slot >= GRANT_DELAY_SLOTS + 1) begin
        port_grant_sum += longint'(count);
        port_grant_messages++;
      end
    end
  endfunction

  // ==========================================================================
  // Ring sampling, shared by every run
  // ==========================================================================

  function automatic void note_ring_reset(logic level);
    if (!level && ring_rst_previous) ring_assert_edge = ring_edge;
    ring_rst_previous = level;
  endfunction

  function automatic void ring_sample();
    int  launch;
    int  source;
    bit  quiet;

    launch = ring_edge - 1;
    if (test_mode) begin
      ring_armed       = 1'b0;
      ring_assert_edge = -1;
      return;
    end
    if (ring_assert_edge >= 0 && launch >= ring_assert_edge + 4) ring_armed = 1'b1;
    if (!ring_armed) return;

    if (ring_out_valid !== 1'b1 && ring_out_data !== '0)
      report_error($sformatf("ring_clk cycle %0d: ring_out_data %h with ring_out_valid %b", ring_edge, ring_out_data, ring_out_valid));

    // Every accepted byte comes back RING_LATENCY cycles later
    source = ring_edge - RING_LATENCY;
    if (source >= 3) begin
      quiet = 1'b1;
      for (int m = source - 3; m < ring_edge; m++) quiet &= ring_rst_history[m % 32];
      if (quiet && ring_out_valid !== ring_in_history[source % 32])
        report_error($sformatf("ring_clk cycle %0d: ring_out_valid %b, but ring_in_valid was %b at cycle %0d",
                               ring_edge, ring_out_valid, ring_in_history[source % 32], source));
    end

    if (ring_capture_on && ring_out_valid === 1'b1) begin
      ring_capture_data.push_back(ring_out_data);
      ring_capture_cycle.push_back(ring_edge);
    end
  endfunction

  always @(ring_sample_event) begin
    ring_sample();
    if (ring_expect_check && (ring_out_valid !== ring_expect_valid || ring_out_data !== ring_expect_data))
      report_error($sformatf("ring_clk cycle %0d, ring_out: expected valid %b data %h, got valid %b data %h",
                             ring_edge, ring_expect_valid, ring_expect_data, ring_out_valid, ring_out_data));
    stop_on_errors($sformatf("ring_clk cycle %0d%s", ring_edge,
                             ring_expect_check ? $sformatf(" (%s line %0d)", ring_path, ring_line_no) : ""));
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================

  // Returns 1 with the next data line, 0 at the end of the file and -1 with
  // a line that does not match the field widths.
  function automatic int read_line(int fd, ref int line_no, ref bit data_seen, input int widths[], output string line);
    int    status;
    int    length;
    int    field;
    int    digits;
    byte   character;

    forever begin
      status = $fgets(line, fd);
      if (status == 0) return 0;
      line_no++;
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r")) length--;
      if (length > 0 && line[0] == "#") begin
        if (data_seen) return -1;
        continue;
      end
      break;
    end
    data_seen = 1'b1;

    field  = 0;
    digits = 0;
    for (int c = 0; c <= length; c++) begin
      character = (c == length) ? " " : line[c];
      if (character == " ") begin
        if (field >= widths.size() || digits != widths[field]) return -1;
        field++;
        digits = 0;
      end else if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")) begin
        digits++;
      end else begin
        return -1;
      end
    end
    return (field == widths.size()) ? 1 : -1;
  endfunction

  task automatic open_vectors();
    int    fd;
    int    lines;
    string line;

    core_path = {"tests/cases/", test_name, ".core.vec"};
    ring_path = {"tests/cases/", test_name, ".ring.vec"};
    core_fd = $fopen(core_path, "r");
    if (core_fd == 0) finish_fail({"cannot open ", core_path});
    ring_fd = $fopen(ring_path, "r");
    if (ring_fd == 0) finish_fail({"cannot open ", ring_path});
    ring_file_open = 1'b1;

    // Watchdog from the length of the core file
    fd    = $fopen(core_path, "r");
    lines = 0;
    while ($fgets(line, fd) != 0) lines++;
    $fclose(fd);
    start_watchdog(real'(lines + 200) * period_ns + 200.0);
  endtask

  // ==========================================================================
  // Ring clock process
  // ==========================================================================

  task automatic ring_loop();
    localparam int RING_WIDTHS [6] = '{1, 1, 2, 1, 1, 2};

    string      line;
    int         status;
    logic [3:0] rst_field;
    logic [3:0] valid_field;
    logic [7:0] data_field;
    logic [3:0] check_field;
    logic [3:0] expected_valid;
    logic [7:0] expected_data;
    ring_byte_t next;
    longint     edge_ps;

    forever begin
      edge_ps = longint'(RING_OFFSET_PS) + (longint'(ring_edge) + 1) * longint'(RING_PERIOD_PS);

      // Stopped low while the test run drives the ring pins itself
      if (ring_clock_hold) begin
        wait_until_ps(edge_ps - longint'(RING_PERIOD_PS) / 2);
        ring_clk = 1'b0;
        ring_in_history[ring_edge % 32]  = 1'b0;
        ring_rst_history[ring_edge % 32] = 1'b0;
        wait_until_ps(edge_ps);
        ring_edge++;
        continue;
      end

      // Next byte from the file, the script or idle
      next           = '{rst_n: ring_idle_rst_n, valid: 1'b0, data: 8'h00};
      check_field    = 4'h0;
      expected_valid = 4'h0;
      expected_data  = 8'h00;
      if (ring_file_open) begin
        status = read_line(ring_fd, ring_line_no, ring_data_seen, RING_WIDTHS, line);
        if (status < 0) begin
          report_error($sformatf("%s line %0d: cannot parse", ring_path, ring_line_no));
        end else if (status == 0) begin
          ring_file_open = 1'b0;
        end else begin
          void'($sscanf(line, "%h %h %h %h %h %h", rst_field, valid_field, data_field, check_field, expected_valid, expected_data));
          if (rst_field > 1 || valid_field > 1 || check_field > 1 || expected_valid > 1)
            report_error($sformatf("%s line %0d: flag field above 1", ring_path, ring_line_no));
          next = '{rst_n: rst_field[0], valid: valid_field[0], data: data_field};
        end
      end else if (ring_script.size() > 0) begin
        next = ring_script.pop_front();
      end

      ring_expect_check = check_field[0];
      ring_expect_valid = expected_valid[0];
      ring_expect_data  = expected_data;
      wait_until_ps(edge_ps - longint'(RING_PERIOD_PS) / 2);
      ring_clk = 1'b0;
      -> ring_sample_event;

      ring_rst_n    = next.rst_n;
      ring_in_valid = next.valid;
      ring_in_data  = next.data;
      note_ring_reset(next.rst_n);
      ring_in_history[ring_edge % 32]  = next.valid;
      ring_rst_history[ring_edge % 32] = next.rst_n && !test_mode;

      wait_until_ps(edge_ps);
      if (!ring_clock_hold) ring_clk = 1'b1;
      ring_edge++;
    end
  endtask

  // ==========================================================================
  // Vector runs
  // ==========================================================================

  task automatic run_vectors();
    localparam int CORE_WIDTHS [8] = '{1, 2, 2, 256, 1, 2, 2, 128};

    string                                   line;
    int                                      status;
    logic [3:0]                              rst_field;
    logic [NUM_MODULES-1:0]                  valid_field;
    logic [NUM_MODULES-1:0]                  sof_field;
    logic [NUM_MODULES*REPORT_WORD_BITS-1:0] data_field;
    logic [3:0]                              check_field;
    logic [NUM_MODULES-1:0]                  expected_valid;
    logic [NUM_MODULES-1:0]                  expected_sof;
    logic [NUM_MODULES*GRANT_WORD_BITS-1:0]  expected_data;

    start_core_clock(period_ns * 1000.0);

    forever begin
      status = read_line(core_fd, core_line_no, core_data_seen, CORE_WIDTHS, line);
      if (status == 0) break;
      if (status < 0) finish_fail($sformatf("%s line %0d: cannot parse", core_path, core_line_no));
      void'($sscanf(line, "%h %h %h %h %h %h %h %h", rst_field, valid_field, sof_field, data_field,
                    check_field, expected_valid, expected_sof, expected_data));
      if (rst_field > 1 || check_field > 1) finish_fail($sformatf("%s line %0d: flag field above 1", core_path, core_line_no));

      expect_check = check_field[0];
      expect_valid = expected_valid;
      expect_sof   = expected_sof;
      expect_data  = expected_data;
      expect_where = $sformatf(" (%s line %0d)", core_path, core_line_no);
      if (check_field[0]) core_checked++;
      core_fall();

      rst_n     = rst_field[0];
      rpt_valid = valid_field;
      rpt_sof   = sof_field;
      rpt_data  = data_field;
      core_rise();
    end

    // Judge the outputs of the last edge
    expect_check = 1'b0;
    expect_where = "";
    core_fall();
    #1000;

    if (core_checked == 0) finish_fail({core_path, " has no checked line"});
    if (!core_armed) finish_fail({"no core reset took effect in ", core_path});
    if (!ring_armed) finish_fail({"no ring reset took effect in ", ring_path});
  endtask

  // ==========================================================================
  // Test mode run
  // ==========================================================================

  // Framed reports with every weight at 63 after a core reset
  task automatic traffic_cycle(logic level);
    int phase;

    core_fall();
    rst_n     = level;
    rpt_valid = '0;
    rpt_sof   = '0;
    rpt_data  = '0;
    if (level && core_release_edge >= 0 && core_edge >= core_release_edge + 3) begin
      phase     = (core_edge - core_release_edge - 3) % SLOT_CYCLES;
      rpt_valid = '1;
      rpt_sof   = (phase == 0) ? '1 : '0;
      rpt_data  = '1;
    end
    core_rise();
  endtask

  function automatic void sequencer_reset();
    sequencer_state   = 0;
    sequencer_clock   = '0;
    sequencer_post    = 1'b0;
    sequencer_shifted = 1'b1;
  endfunction

  // Reference model of the group clock sequencer
  function automatic void sequencer_step();
    int next;

    next = (sequencer_state + 1) % 4;
    if (scan_en) begin
      for (int k = 0; k < 4; k++) begin
        if (next == (k + 1) % 4) sequencer_clock[k] = !(sequencer_post && k != 0);
        else if (next != (k + 2) % 4) sequencer_clock[k] = 1'b0;
      end
      if (sequencer_state == 0) sequencer_post = 1'b0;
      sequencer_state   = next;
      sequencer_shifted = 1'b1;
    end else if (sequencer_shifted) begin
      sequencer_state   = 0;
      sequencer_clock   = '0;
      sequencer_post    = 1'b1;
      sequencer_shifted = 1'b0;
    end else begin
      sequencer_clock   = (next == 1 || next == 2) ? '1 : '0;
      sequencer_state   = next;
    end
  endfunction

  function automatic void check_sequencer();
    if (scan_clk0_out !== sequencer_clock[0] || scan_clk3_out !== sequencer_clock[3])
      report_error($sformatf("test edge %0d (state S%0d, scan_en %b): expected scan_clk0_out %b scan_clk3_out %b, got %b %b",
                             core_local, sequencer_state, scan_en, sequencer_clock[0], sequencer_clock[3],
                             scan_clk0_out, scan_clk3_out));
  endfunction

  // ==========================================================================
  // Ring on the group clocks
  // ==========================================================================

  function automatic void ring_model_reset();
    for (int s = 0; s < RING_STAGES; s++) begin
      ring_stage[s] = '0;
      ring_known[s] = 1'b0;
    end
    ring_feed.delete();
    ring_sent.delete();
    ring_returned.delete();
    ring_feed_due    = 1'b0;
    ring_group0_rose = 1'b0;
    capture_pulses   = 0;
  endfunction

  // A shift edge loads every ring register of a rising group with chain data
  // on a netlist, so the model forgets it. On a capture pulse every group
  // rises together and the ring moves one register.
  function automatic void test_edge();
    bit [3:0] previous;
    bit [3:0] rising;

    previous = sequencer_clock;
    sequencer_step();
    rising = sequencer_clock & ~previous;

    for (int s = RING_STAGES - 1; s >= 0; s--) begin
      if (!rising[RING_STAGE_GROUP[s]]) continue;
      if (scan_en) begin
        ring_known[s] = 1'b0;
      end else if (s == 0) begin
        ring_stage[0] = {ring_in_valid, ring_in_data};
        ring_known[0] = 1'b1;
      end else begin
        ring_stage[s] = ring_stage[s-1];
        ring_known[s] = ring_known[s-1];
      end
    end

    if (scan_en) capture_pulses = 0;
    else if (rising[0]) capture_pulses++;
    ring_group0_rose = rising[0] && !scan_en;
    if (rising[0]) ring_feed_due = 1'b1;
  endfunction

  // One byte for each rise of group 0, changed while clk is low. Shifting
  // and the start of each capture window get invalid bytes.
  function automatic void feed_test_ring();
    logic [8:0] next;

    if (!ring_feed_due) return;
    next = '0;
    if (!scan_en && capture_pulses >= RING_FLUSH && ring_feed.size() > 0) next = ring_feed.pop_front();
    ring_in_valid = next[8];
    ring_in_data  = next[7:0];
    ring_feed_due = 1'b0;
  endfunction

  // ring_out is judged only in capture, once the last register holds a byte
  // that entered the ring in the same capture window.
  function automatic void check_test_ring();
    logic [8:0] expected;

    if (!scan_en && ring_known[RING_STAGES-1]) begin
      expected = ring_stage[RING_STAGES-1];
      if (ring_out_valid !== expected[8] || ring_out_data !== expected[7:0])
        report_error($sformatf("test edge %0d (state S%0d, capture pulse %0d): expected ring_out valid %b data %h, got %b %h",
                               core_local, sequencer_state, capture_pulses, expected[8], expected[7:0],
                               ring_out_valid, ring_out_data));
      if (ring_group0_rose && ring_out_valid === 1'b1) ring_returned.push_back({1'b1, ring_out_data});
    end
    ring_group0_rose = 1'b0;
  endfunction

  // Every byte of these read frames carries the acknowledge bit, which makes
  // each node pass it unchanged.
  function automatic void queue_ring_frames(int first, int count);
    logic [7:0] frame [4];

    for (int f = first; f < first + count; f++) begin
      frame = '{8'h40 | 8'(f % 16), 8'hC0 | 8'(8 * f + 1), 8'hC0 | 8'(8 * f + 2), 8'hC0 | 8'(8 * f + 3)};
      foreach (frame[k]) begin
        ring_feed.push_back({1'b1, frame[k]});
        ring_sent.push_back({1'b1, frame[k]});
      end
    end
  endfunction

  // Bytes returned against bytes sent
  function automatic void check_ring_returned(string where);
    if (ring_feed.size() != 0)
      report_error($sformatf("%s: %0d ring byte(s) never sampled at ring_in", where, ring_feed.size()));
    if (ring_returned.size() != ring_sent.size())
      report_error($sformatf("%s: ring returned %0d byte(s) of %0d sent", where, ring_returned.size(), ring_sent.size()));
    foreach (ring_returned[k]) begin
      if (k < ring_sent.size() && ring_returned[k] !== ring_sent[k])
        report_error($sformatf("%s: ring byte %0d returned as %h, expected %h", where, k, ring_returned[k][7:0], ring_sent[k][7:0]));
    end

    ring_sent.delete();
    ring_returned.delete();
  endfunction

  task automatic test_edges(int count);
    repeat (count) begin
      core_fall();
      core_rise();
    end
  endtask

  always @(posedge scan_clk0_out) begin
    scan0_rises++;
    scan0_rise_ps.push_back(now_ps());
  end

  always @(negedge scan_clk0_out) scan0_fall_ps.push_back(now_ps());

  always @(posedge scan_clk3_out) begin
    scan3_rises++;
    scan3_rise_ps.push_back(now_ps());
  end

  always @(negedge scan_clk3_out) scan3_fall_ps.push_back(now_ps());

  // test_mode and scan_en change only while clk is stopped low
  longint test_pin_change_ps = -1;

  always @(posedge test_mode or negedge test_mode or posedge scan_en or negedge scan_en) begin
    if (now_ps() > 0)
      test_pin_change_ps = now_ps();
  end

  always @(posedge clk) begin
    if (test_pin_change_ps >= 0 && now_ps() - test_pin_change_ps < 2000)
      report_error($sformatf("clk rose %0d ps after a change of test_mode or scan_en",
                             now_ps() - test_pin_change_ps));
  end

  task automatic change_test_pins(logic mode, logic enable);
    if (clk !== 1'b0) finish_fail("test pins changed while clk is high");
    test_mode = mode;
    scan_en   = enable;
    #2000;
  endtask

  // Checks the 200 MHz period and 50% duty of one forwarded clock
  function automatic void check_waveform(string name, longint rises[$], longint falls[$]);
    if (rises.size() < 2 || falls.size() < 1) begin
      report_error($sformatf("%s: only %0d rising edge(s) while shifting", name, rises.size()));
      return;
    end
    for (int k = 1; k < rises.size(); k++)
      if (rises[k] - rises[k-1] != 4 * SHIFT_PERIOD_PS)
        report_error($sformatf("%s: period %0d ps", name, rises[k] - rises[k-1]));
    for (int k = 0; k < falls.size() && k < rises.size(); k++)
      if (falls[k] - rises[k] != 2 * SHIFT_PERIOD_PS)
        report_error($sformatf("%s: high for %0d ps", name, falls[k] - rises[k]));
  endfunction

  function automatic void clear_edge_log();
    scan0_rise_ps.delete();
    scan0_fall_ps.delete();
    scan3_rise_ps.delete();
    scan3_fall_ps.delete();
  endfunction

  // Shift edges after scan_en rises: group 0 must rise before group 3
  task automatic shift_after_capture(int edges);
    int rises0;
    int rises3;

    rises0 = scan0_rises;
    rises3 = scan3_rises;
    for (int k = 0; k < edges; k++) begin
      core_fall();
      core_rise();
      #100;
      if (scan3_rises > rises3 && scan0_rises == rises0)
        report_error($sformatf("scan_clk3_out rose at shift edge %0d after a capture, before scan_clk0_out", k + 1));
    end
    if (scan0_rises == rises0 || scan3_rises == rises3)
      report_error("no group 0 and group 3 shift after a capture");
  endtask

  task automatic run_testmode();
    int rises_both;
    int rises0;
    int rises3;

    start_watchdog(5000.0);

    // Functional traffic after both resets
    repeat (6) ring_script.push_back('{rst_n: 1'b0, valid: 1'b0, data: 8'h00});
    start_core_clock(period_ns * 1000.0);
    repeat (8) traffic_cycle(1'b0);
    repeat (6 * SLOT_CYCLES) traffic_cycle(1'b1);
    stop_core_clock();
    if (message_total[0] < 4) finish_fail("no grant messages before the test mode");

    // Ring clock stopped low for the whole test mode
    repeat (4) @(posedge ring_clk);
    ring_clock_hold = 1'b1;
    #(RING_PERIOD_PS);
    if (ring_clk !== 1'b0) finish_fail("ring_clk did not stop for the test mode");

    // Ring checks restart from the ring reset that ends the test mode,
    // because the ring registers hold chain data until that reset acts.
    ring_armed       = 1'b0;
    ring_assert_edge = -1;

    // Shift from the functional state
    disarm_core();
    sequencer_reset();
    ring_model_reset();
    clear_edge_log();
    change_test_pins(1'b1, 1'b1);
    start_core_clock(SHIFT_PERIOD_PS);
    rises0 = scan0_rises;
    rises3 = scan3_rises;
    for (int k = 0; k < 12; k++) begin
      core_fall();
      core_rise();
      #100;
      if (k == 0 && (scan0_rises != rises0 + 1 || scan3_rises != rises3))
        report_error("scan_clk0_out did not rise alone on the first test edge");
      if (k == 2 && scan3_rises != rises3)
        report_error("scan_clk3_out rose before the fourth test edge");
      if (k == 3 && scan3_rises != rises3 + 1)
        report_error("scan_clk3_out did not rise on the fourth test edge");
    end
    stop_core_clock();
    check_waveform("scan_clk0_out", scan0_rise_ps, scan0_fall_ps);
    check_waveform("scan_clk3_out", scan3_rise_ps, scan3_fall_ps);
    stop_on_errors("shift from the functional mode");

    // Capture, scan_en raised in S0
    change_test_pins(1'b1, 1'b0);
    start_core_clock(SHIFT_PERIOD_PS);
    rises_both = scan0_rises + scan3_rises;
    core_fall();
    core_rise();
    #100;
    if (scan0_rises + scan3_rises != rises_both) report_error("a group clock rose on the capture setup edge");
    repeat (2) begin
      rises0 = scan0_rises;
      rises3 = scan3_rises;
      core_fall();
      core_rise();
      #100;
      if (scan0_rises != rises0 + 1 || scan3_rises != rises3 + 1)
        report_error("capture pulse did not raise scan_clk0_out and scan_clk3_out together");
      repeat (3) begin
        core_fall();
        core_rise();
      end
    end
    stop_core_clock();
    change_test_pins(1'b1, 1'b1);
    start_core_clock(SHIFT_PERIOD_PS);
    shift_after_capture(8);
    stop_core_clock();
    stop_on_errors("capture with scan_en raised in S0");

    // Capture, scan_en raised in S1 right after the pulse
    change_test_pins(1'b1, 1'b0);
    start_core_clock(SHIFT_PERIOD_PS);
    repeat (2) begin
      core_fall();
      core_rise();
    end
    stop_core_clock();
    if (scan_clk0_out !== 1'b1 || scan_clk3_out !== 1'b1)
      report_error("capture pulse did not leave scan_clk0_out and scan_clk3_out high");
    change_test_pins(1'b1, 1'b1);
    start_core_clock(SHIFT_PERIOD_PS);
    shift_after_capture(11);
    stop_core_clock();
    stop_on_errors("capture with scan_en raised in S1");

    // Ring frames on capture pulses with ring_clk stopped, scan_en raised
    // in each state
    for (int exit_state = 0; exit_state < 4; exit_state++) begin
      queue_ring_frames(RING_FRAMES * exit_state, RING_FRAMES);
      change_test_pins(1'b1, 1'b0);
      start_core_clock(SHIFT_PERIOD_PS);
      test_edges(1 + 4 * CAPTURE_PULSES + exit_state);
      stop_core_clock();
      check_ring_returned($sformatf("ring frames on capture pulses, scan_en raised in S%0d", exit_state));
      change_test_pins(1'b1, 1'b1);
      start_core_clock(SHIFT_PERIOD_PS);
      shift_after_capture((4 - exit_state) % 4 + 8);
      stop_core_clock();
      stop_on_errors($sformatf("ring frames with scan_en raised in S%0d", exit_state));
    end

    // Back to the functional mode with both resets pulsed
    change_test_pins(1'b0, 1'b0);
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    ring_clock_hold = 1'b0;
    rst_n = 1'b0;
    repeat (6) ring_script.push_back('{rst_n: 1'b0, valid: 1'b0, data: 8'h00});
    repeat (3) ring_script.push_back('{rst_n: 1'b1, valid: 1'b0, data: 8'h00});
    foreach (TOP_READ[k]) ring_script.push_back('{rst_n: 1'b1, valid: 1'b1, data: TOP_READ[k]});
    foreach (TILE_READ[k]) ring_script.push_back('{rst_n: 1'b1, valid: 1'b1, data: TILE_READ[k]});
    for (int i = 0; i < NUM_MODULES; i++) message_total[i] = 0;
    ring_capture_on = 1'b1;
    start_core_clock(period_ns * 1000.0);
    repeat (8) traffic_cycle(1'b0);
    repeat (16 * SLOT_CYCLES) traffic_cycle(1'b1);
    stop_core_clock();

    for (int i = 0; i < NUM_MODULES; i++)
      if (message_total[i] < 15 || message_first[i] != 0)
        report_error($sformatf("grant stream %0d: %0d messages after the reset, first sequence number %0d",
                               i, message_total[i], message_first[i]));
    check_ring_reply();
    stop_on_errors("return to the functional mode");
  endtask

  // The two reads come back acknowledged and back to back
  function automatic void check_ring_reply();
    logic [7:0] expected [8];

    expected = '{8'h40, 8'h00, TOP_ID_VALUE[7:0], TOP_ID_VALUE[15:8],
                 8'h40, 8'h00, TILE_ID_VALUE[7:0], TILE_ID_VALUE[15:8]};
    if (ring_capture_data.size() != 8) begin
      report_error($sformatf("ring returned %0d byte(s) for two reads, expected 8", ring_capture_data.size()));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      if (ring_capture_data[k] !== expected[k])
        report_error($sformatf("ring reply byte %0d: expected %h, got %h", k, expected[k], ring_capture_data[k]));
      if (ring_capture_cycle[k] != ring_capture_cycle[0] + k)
        report_error($sformatf("ring reply byte %0d arrived at ring_clk cycle %0d", k, ring_capture_cycle[k]));
    end
  endfunction

  // ==========================================================================
  // Shift power run
  // ==========================================================================

  task automatic run_shift_power();
    int     rises0;
    int     rises3;
    longint window_from_ps;
    longint window_to_ps;

    start_watchdog(real'(4 * SHIFT_CYCLES * SHIFT_PERIOD_PS) / 1000.0 + 2000.0);

    // Functional traffic after both resets
    repeat (6) ring_script.push_back('{rst_n: 1'b0, valid: 1'b0, data: 8'h00});
    start_core_clock(period_ns * 1000.0);
    repeat (8) traffic_cycle(1'b0);
    repeat (6 * SLOT_CYCLES) traffic_cycle(1'b1);
    stop_core_clock();
    if (message_total[0] < 4) finish_fail("no grant messages before the shift");

    // Report inputs idle
    rpt_valid = '0;
    rpt_sof   = '0;
    rpt_data  = '0;

    // Ring clock stopped low
    repeat (4) @(posedge ring_clk);
    ring_clock_hold = 1'b1;
    #(RING_PERIOD_PS);
    if (ring_clk !== 1'b0) finish_fail("ring_clk did not stop for the shift");
    ring_armed       = 1'b0;
    ring_assert_edge = -1;

    // Shift with random scan data
    disarm_core();
    sequencer_reset();
    ring_model_reset();
    clear_edge_log();
    change_test_pins(1'b1, 1'b1);
    start_core_clock(SHIFT_PERIOD_PS);
    rises0 = scan0_rises;
    rises3 = scan3_rises;

    // scan_in changes on the clk fall 1.5 source periods after each rise of
    // scan_clk0_out, inside the input window of the shift constraints and
    // clear of every group edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int phase = 0; phase < 4; phase++) begin
        core_fall();
        if (phase == 2) begin
          if (cycle >= SHIFT_SETTLE && $isunknown(scan_out))
            report_error($sformatf("shift cycle %0d: scan_out %b has unknown bits", cycle, scan_out));
          scan_in = SCAN_CHAINS'($urandom());
        end
        core_rise();
      end
    end
    window_from_ps = core_edge_ps(4 * SHIFT_SETTLE);
    window_to_ps   = core_edge_ps(4 * SHIFT_CYCLES);
    stop_core_clock();

    if (scan0_rises - rises0 != SHIFT_CYCLES || scan3_rises - rises3 != SHIFT_CYCLES)
      report_error($sformatf("%0d shift cycles gave %0d rises of scan_clk0_out and %0d of scan_clk3_out",
                             SHIFT_CYCLES, scan0_rises - rises0, scan3_rises - rises3));
    check_waveform("scan_clk0_out", scan0_rise_ps, scan0_fall_ps);
    check_waveform("scan_clk3_out", scan3_rise_ps, scan3_fall_ps);
    stop_on_errors("shift with random scan data");

    // Functional pins, clock stopped
    change_test_pins(1'b0, 1'b0);

    // Power window, whole group periods after the chains have filled
    print_figure($sformatf("power_from_ns %0.3f", real'(window_from_ps) / 1000.0));
    print_figure($sformatf("power_to_ns %0.3f", real'(window_to_ps) / 1000.0));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    real slot_ps;
    int  window_slots;
    clk               = 1'b0;
    ring_clk          = 1'b0;
    rst_n             = 1'b1;
    ring_rst_n        = 1'b1;
    rpt_valid         = '0;
    rpt_sof           = '0;
    rpt_data          = '0;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;

    error_count         = 0;
    bench_failed        = 1'b0;
    core_edge           = 0;
    core_local          = 0;
    core_origin_ps      = 0;
    core_period_ps      = 1111.0;
    ring_edge           = 0;
    ring_rst_previous   = 1'b1;
    ring_assert_edge    = -1;
    ring_armed          = 1'b0;
    ring_idle_rst_n     = 1'b1;
    ring_capture_on     = 1'b0;
    ring_file_open      = 1'b0;
    core_fd             = 0;
    ring_fd             = 0;
    core_line_no        = 0;
    ring_line_no        = 0;
    core_data_seen      = 1'b0;
    ring_data_seen      = 1'b0;
    core_checked        = 0;
    expect_check        = 1'b0;
    expect_where        = "";
    ring_expect_check   = 1'b0;
    interval_sum        = 0;
    interval_count      = 0;
    latency_max         = -1;
    port_grant_sum      = 0;
    port_grant_messages = 0;
    first_grant_ps      = -1;
    last_grant_end_ps   = -1;
    scan0_rises         = 0;
    scan3_rises         = 0;
    ring_clock_hold     = 1'b0;
    for (int m = 0; m < 32; m++) begin
      ring_in_history[m]  = 1'b0;
      ring_rst_history[m] = 1'b0;
    end
    for (int i = 0; i < NUM_MODULES; i++) begin
      message_total[i] = 0;
      message_first[i] = -1;
    end
    disarm_core();
    sequencer_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;

    case (test_name)
      "workload", "equal_weights", "reset_core", "reset_ring",
      "framing", "ring_config", "consecutive", "random": vector_run = 1'b1;
      "testmode", "shift_power": vector_run = 1'b0;
      default: finish_fail("unknown test");
    endcase

    if (vector_run) open_vectors();
    fork
      ring_loop();
    join_none
    if (vector_run) run_vectors();
    else if (test_name == "shift_power") run_shift_power();
    else run_testmode();

    // Figures
    print_figure($sformatf("cycles %0d", core_edge));
    if (test_name == "workload") begin
      if (interval_count == 0 || latency_max < 0 || port_grant_messages == 0)
        finish_fail("too few grant messages to measure the workload");
      print_figure($sformatf("slot_cycles %0.3f", real'(interval_sum) / real'(interval_count)));
      print_figure($sformatf("grant_latency_cycles %0d", latency_max));
      print_figure($sformatf("match_size %0.2f", real'(port_grant_sum) / real'(port_grant_messages)));
      // Power window: whole slots from the rise that launches the first
      // grant message, so that reset and the pipeline's fill stay out
      slot_ps = real'(SLOT_CYCLES) * first_grant_period_ps;
      window_slots = (first_grant_ps < 0 || last_grant_end_ps <= first_grant_ps) ? 0 :
                     int'($floor(real'(last_grant_end_ps - first_grant_ps) / slot_ps));
      if (window_slots < 1)
        finish_fail("no whole slot of grant messages for the power window");
      if (core_period_ps != first_grant_period_ps)
        finish_fail("the clock period changed after the first grant message");
      print_figure($sformatf("power_window_slots %0d", window_slots));
      print_figure($sformatf("power_from_ns %0.3f", real'(first_grant_ps) / 1000.0));
      print_figure($sformatf("power_to_ns %0.3f", (real'(first_grant_ps) + real'(window_slots) * slot_ps) / 1000.0));
    end
    finish_pass();
  end

endmodule
