// Failures and figures of the internal checks, collected for the testbench
package orf_check_pkg;

  // Checkers bound into the RTL count themselves here. Builds without them, which are sign-off's
  // own and every netlist run, leave the count at 0, and the testbench says so.
  int checkers = 0;

  // failures, reported by the testbench as its own errors
  string failures [$];

  // figures over the run
  longint cycles_checked = 0;
  longint ring_reads = 0;
  longint ring_writes = 0;
  longint closest_read_after_write = -1;
  longint closest_write_after_read = -1;
  longint shortest_load_latency = -1;
  longint longest_load_latency = -1;

  function automatic void fail(input string message);
    failures.push_back(message);
  endfunction

  function automatic void keep_smallest(ref longint figure, input longint value);
    if (figure < 0 || value < figure)
      figure = value;
  endfunction

  function automatic void keep_largest(ref longint figure, input longint value);
    if (value > figure)
      figure = value;
  endfunction

endpackage
