// ============================================================================
// bench_util.svh : time, error and verdict helpers of the testbenches
// ============================================================================

// Included inside a testbench module, which declares MAX_REPORTS

  string test_name;
  int    error_count;
  bit    bench_failed;
  event  bench_hold;

  // ==========================================================================
  // Time
  // ==========================================================================

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0) #(delta);
  endtask

  function automatic longint clock_edge_ps(longint origin_ps, real period_ps, int index);
    return origin_ps + longint'(real'(index + 1) * period_ps);
  endfunction

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  function automatic void report_error(string text);
    if (bench_failed) return;
    error_count++;
    if (error_count <= MAX_REPORTS) $display("ERROR %s", text);
  endfunction

  function automatic void print_figure(string text);
    if (!bench_failed) $display("FIGURE %s", text);
  endfunction

  // Under Verilator the calling process runs on past $finish until its next
  // wait, and both simulators run the other processes of the same time step.
  // The caller is therefore held here, and the flag silences every later
  // error, figure and verdict line.
  task automatic finish_fail(string text);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL: test %s, %s", test_name, text);
      $finish;
    end
    @(bench_hold);
  endtask

  task automatic stop_on_errors(string where);
    if (error_count > 0) finish_fail($sformatf("%0d error(s), first at %s", error_count, where));
  endtask

  // The flag is read with no wait before the pass line, so no process can
  // fail between the check and the line.
  task automatic finish_pass();
    stop_on_errors("the end of the run");
    if (bench_failed) @(bench_hold);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(longint'(limit_ns * 1000.0));
        finish_fail($sformatf("watchdog at %0.1f ns", limit_ns));
      end
    join_none
  endtask
