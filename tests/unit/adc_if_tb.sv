// Unit testbench of adc_if: DDR capture and the crossing into sys_clk.
`timescale 1ns / 1ps

module adc_if_tb;

  localparam real ADC_HALF_NS = 125.0;

  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] adc_d = '0;
  logic        sample_valid;
  logic [11:0] sample_ns;
  logic [11:0] sample_ew;

  adc_if dut (.*);

  always #3.75 clk = ~clk;

  // Pair k is NS_k = k * 37 and EW_k = ~(k * 91), so any pair names its own k.
  function automatic logic [11:0] ns_of(int k);
    return 12'(k * 37);
  endfunction

  function automatic logic [11:0] ew_of(int k);
    return ~12'(k * 91);
  endfunction

  int pair = 0;            // pair whose NS edge comes next

  // ADC: launch each word 30 to 95 ns after the opposite edge, with junk before it settles.
  initial begin
    #1.3;
    forever begin
      adc_clk = 1'b1;
      fork
        begin
          #30;
          adc_d = 12'($urandom);
          #($urandom_range(0, 65));
          adc_d = ew_of(pair);
        end
      join_none
      #ADC_HALF_NS;
      adc_clk = 1'b0;
      pair++;
      fork
        begin
          #30;
          adc_d = 12'($urandom);
          #($urandom_range(0, 65));
          adc_d = ns_of(pair);
        end
      join_none
      #ADC_HALF_NS;
    end
  end

  // CHECKER
  int errors = 0;
  int received = 0;
  int last = -1;
  logic resync = 1'b1;     // a reset may lose pairs, so the next one sets the count

  always @(posedge clk)
    if (rst_n && sample_valid) begin
      int k;
      k = -1;
      for (int guess = 0; guess < 4096; guess++)
        if (ns_of(guess) == sample_ns && ew_of(guess) == sample_ew)
          k = guess;
      if (k < 0) begin
        $display("BENCH FAIL pair %h %h is not one the ADC sent", sample_ns, sample_ew);
        errors++;
      end else if (!resync && k != (last + 1) % 4096) begin
        $display("BENCH FAIL pair %0d follows pair %0d", k, last);
        errors++;
      end
      last = k;
      resync = 1'b0;
      received++;
    end

  // A pulse must be a single cycle
  logic valid_q = 1'b0;
  always @(posedge clk) begin
    if (rst_n && sample_valid && valid_q) begin
      $display("BENCH FAIL sample_valid held for two cycles");
      errors++;
    end
    valid_q <= sample_valid;
  end

  initial begin
    int start;
    #1000;
    adc_rst_n = 1'b1;
    #200;
    rst_n = 1'b1;

    // steady stream: one pair per adc_clk period
    start = received;
    #(400 * 2 * ADC_HALF_NS);
    if (received - start < 398 || received - start > 401) begin
      $display("BENCH FAIL %0d pairs in 400 periods", received - start);
      errors++;
    end

    // sys_clk domain reset alone, in mid-stream
    #17.1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    resync = 1'b1;
    start = received;
    #(100 * 2 * ADC_HALF_NS);
    if (received - start < 98) begin
      $display("BENCH FAIL %0d pairs after the sys_clk reset", received - start);
      errors++;
    end

    // adc_clk domain reset alone
    #61.7;
    adc_rst_n = 1'b0;
    #1000;
    adc_rst_n = 1'b1;
    resync = 1'b1;
    start = received;
    #(100 * 2 * ADC_HALF_NS);
    if (received - start < 98) begin
      $display("BENCH FAIL %0d pairs after the adc_clk reset", received - start);
      errors++;
    end

    $display("adc_if: %0d pairs received", received);
    if (errors == 0 && received > 600)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
