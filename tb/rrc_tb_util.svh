  static function int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  static function int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  static function bit chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  static task finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  static task fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", time_ns(), core_edges - release_edge, message);
    if (errors >= 40) finish_run();
  endtask

  static task note(input string message);
    $display("[%0.1f ns] %s", time_ns(), message);
  endtask

  static task wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  static task wait_until_edge(input int edge_number);
    while (core_edges < edge_number) @(posedge core_clk);
  endtask
