// Error and cycle counts and end-of-run reports, included in every unit bench module.

`ifndef FQV_UNIT_MISMATCH_LINES
`define FQV_UNIT_MISMATCH_LINES 10
`endif

  // BENCH COUNTERS
  // The always block that advances cycle stays in each bench, in its own place.
  // A process added or moved ahead of others changes the seeds that the later
  // processes draw, and with them the bench's random stimulus.
  int cycle;
  int errors;

  // MISMATCHES
  // A bench that reports its mismatches by time defines FQV_UNIT_OWN_FAIL and
  // keeps its own fail task.
`ifndef FQV_UNIT_OWN_FAIL
  task automatic fail(string message);
    errors++;
    if (errors <= `FQV_UNIT_MISMATCH_LINES) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask
`endif

  // KNOWN ANSWERS
  function automatic int line_count(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 1) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // END OF RUN
  // The fatal forms also end the simulator with a nonzero exit status.
  task automatic stop_bench(string reason);
    $display("BENCH FAIL (%s)", reason);
    $finish;
  endtask

  task automatic finish_bench(bit passed);
    if (errors == 0 && passed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      stop_bench($sformatf("%0d errors", errors));
    end
  endtask

  task automatic stop_bench_fatal(string reason);
    $display("BENCH FAIL");
    $fatal(1, "%s", reason);
  endtask

  task automatic finish_bench_fatal(bit passed);
    if (errors == 0 && passed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      stop_bench_fatal($sformatf("%0d mismatches", errors));
    end
  endtask

`undef FQV_UNIT_MISMATCH_LINES
