package icefisher_tb_pkg;

  // RESULT BOOKKEEPING
  int errors = 0;
  int max_errors = 12;
  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    // Stop early: a mutant run gains nothing from a flood of follow-on errors.
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  function automatic void check(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected)
      error($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  // ADC SOURCE MODES
  localparam int ADC_STOPPED = 0;
  localparam int ADC_RANDOM = 1;
  localparam int ADC_QUIET = 2;
  localparam int ADC_STREAM = 3;

  // RANDOM NUMBERS
  // An own generator keeps every run repeatable from +seed alone, whatever $urandom was seeded with.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state = x;
    return 32'(((x * 64'h2545_F491_4F6C_DD1D) >> 32));
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + (random32() % (high - low + 1));
  endfunction

  // RECORD FIELDS
  function automatic string record_text(logic [63:0] record);
    return $sformatf("station %0d set %0d locked %0d found %0d bit56 %0d count %0d toa 0x%06h quality %0d",
                     record[63:60], record[59], record[58], record[57], record[56], record[55:40],
                     record[39:16], record[15:0]);
  endfunction

endpackage
