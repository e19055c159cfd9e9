// Testbench utilities: error counting, verdict line, random numbers
package unit_pkg;

  int    errors = 0;
  string first_error = "";
  int    print_limit = 20;

  function automatic void fail(input string message);
    if (errors == 0) first_error = message;
    if (errors < print_limit) $display("[%0t] ERROR %s", $time, message);
    errors++;
  endfunction

  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1) fail(message);
  endfunction

  // Prints the verdict that the runner looks for. A run with no checks at all
  // is a failure, so a testbench that silently skipped its work cannot pass.
  function automatic void verdict(input string unit, input int checks);
    if (errors == 0 && checks > 0)
      $display("TB %s PASS", unit);
    else if (errors == 0)
      $display("TB %s FAIL no checks were made", unit);
    else
      $display("TB %s FAIL %0d mismatches, first: %s", unit, errors, first_error);
  endfunction

  // xorshift32, so every simulator draws the same sequence from a seed
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h2545F491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
