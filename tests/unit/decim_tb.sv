// Unit testbench of decim against a direct 40-tap convolution.
`timescale 1ns / 1ps

module decim_tb;
  import icefisher_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clear = 1'b1;
  logic        in_valid = 1'b0;
  logic [11:0] in_ns = '0;
  logic [11:0] in_ew = '0;
  logic        dec_valid;
  logic [15:0] dec_ns;
  logic [15:0] dec_ew;

  decim dut (.*);

  always #3.75 clk = ~clk;

  int          errors = 0;
  int          checked = 0;
  int          dropped = 0;
  int          promised = 0;
  int          index = 0;                   // inputs since the last clear
  logic signed [11:0] history_ns [$];
  logic signed [11:0] history_ew [$];
  logic [31:0] expected [$];

  function automatic logic [15:0] reference(ref logic signed [11:0] history [$]);
    longint acc = 0;
    longint y;
    for (int k = 0; k < DECIM_TAPS; k++)
      if (history.size() > k)
        acc += longint'(decim_coef(k)) * longint'(history[history.size() - 1 - k]);
    y = acc >>> DECIM_SHIFT;
    if (y > 32767)
      y = 32767;
    if (y < -32768)
      y = -32768;
    return 16'(y);
  endfunction

  task automatic send(input logic signed [11:0] ns, input logic signed [11:0] ew, input int gap);
    @(posedge clk);
    in_valid <= 1'b1;
    in_ns <= ns;
    in_ew <= ew;
    @(posedge clk);
    in_valid <= 1'b0;
    history_ns.push_back(ns);
    history_ew.push_back(ew);
    if (history_ns.size() > DECIM_TAPS) begin
      void'(history_ns.pop_front());
      void'(history_ew.pop_front());
    end
    if (index % DECIM_FACTOR == DECIM_FACTOR - 1)
      begin
        expected.push_back({reference(history_ns), reference(history_ew)});
        promised++;
      end
    index++;
    repeat (gap) @(posedge clk);
  endtask

  task automatic clear_path(input int cycles);
    @(posedge clk);
    rx_clear <= 1'b1;
    // inputs during the clear must be ignored
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      in_valid <= (c % 5 == 2);
      in_ns <= 12'h7FF;
      in_ew <= 12'h800;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    rx_clear <= 1'b0;
    history_ns.delete();
    history_ew.delete();
    dropped += expected.size();
    expected.delete();
    index = 0;
  endtask

  // CHECKER
  always @(posedge clk)
    if (rst_n && dec_valid) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected output %h %h", dec_ns, dec_ew);
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if ({dec_ns, dec_ew} !== want) begin
          $display("BENCH FAIL output %0d: got ns %0d ew %0d, want ns %0d ew %0d", checked,
                   $signed(dec_ns), $signed(dec_ew), $signed(want[31:16]), $signed(want[15:0]));
          errors++;
        end
        checked++;
      end
    end

  // STIMULUS
  int pattern_offset;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    rx_clear <= 1'b0;

    // random full-scale samples with random gaps
    for (int i = 0; i < 1500; i++)
      send(12'($urandom), 12'($urandom), 18 + $urandom_range(0, 30));

    // DC at both rails
    for (int i = 0; i < 200; i++)
      send(12'sd2047, -12'sd2048, 18);
    for (int i = 0; i < 200; i++)
      send(-12'sd2048, 12'sd2047, 18);

    // the worst case for one output: every tap at the rail of its sign
    pattern_offset = (DECIM_FACTOR - 1 - (index + DECIM_TAPS - 1) % DECIM_FACTOR + DECIM_FACTOR) % DECIM_FACTOR;
    for (int i = 0; i < pattern_offset; i++)
      send(12'sd0, 12'sd0, 18);
    for (int k = DECIM_TAPS - 1; k >= 0; k--)
      send(decim_coef(k) >= 0 ? 12'sd2047 : -12'sd2048, decim_coef(k) >= 0 ? -12'sd2048 : 12'sd2047, 18);

    // clear in mid-stream, then start again from x[0]
    for (int i = 0; i < 57; i++)
      send(12'($urandom), 12'($urandom), 18);
    clear_path(40);
    for (int i = 0; i < 2000; i++)
      send(12'($urandom), 12'($urandom), 18 + $urandom_range(0, 15));

    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d outputs missing", expected.size());
      errors++;
    end
    $display("decim: %0d outputs checked, %0d dropped by the clear", checked, dropped);
    if (errors == 0 && checked == promised - dropped && checked > 300)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
