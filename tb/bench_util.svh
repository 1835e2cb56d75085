// ============================================================================
// bench_util.svh : time and error helpers of the testbenches
// ============================================================================

// Included inside a testbench module, which declares MAX_REPORTS

  string test_name;
  int    error_count;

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
  // Errors
  // ==========================================================================

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS) $display("ERROR %s", text);
  endfunction

  task automatic finish_fail(string text);
    $display("BENCH FAIL: test %s, %s", test_name, text);
    $finish;
  endtask

  task automatic stop_on_errors(string where);
    if (error_count > 0) finish_fail($sformatf("%0d error(s), first at %s", error_count, where));
  endtask

  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(longint'(limit_ns * 1000.0));
        finish_fail($sformatf("watchdog at %0.1f ns", limit_ns));
      end
    join_none
  endtask
