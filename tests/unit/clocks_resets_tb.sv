// Unit bench of the clock muxes, output clock divider and reset synchronizers.
`timescale 1ns/1ps
module clocks_resets_tb;

  logic sys_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic sys_rst_n = 1'b0;
  logic tst_mode = 1'b0;
  logic adc_clk_muxed, spi_sclk_muxed, out_clk, rst_n, adc_rst_n, frame_rst_n;
  int errors = 0;

  always #3.75 sys_clk = ~sys_clk;
  always #125 adc_clk = ~adc_clk;
  always #50 spi_sclk = ~spi_sclk;

  clocks_resets dut (.*);

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $display("ERROR: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Count sys_clk edges between out_clk rising edges.
  int sys_edges = 0;
  int out_periods = 0;
  logic measure = 1'b0;
  always @(posedge sys_clk) sys_edges++;
  always @(posedge out_clk) begin
    if (measure && !tst_mode) begin
      if (out_periods > 0 && sys_edges != 4) begin
        $display("ERROR: out_clk period of %0d sys_clk cycles", sys_edges);
        errors++;
      end
      out_periods++;
    end
    sys_edges = 0;
  end

  initial begin
    // FUNCTIONAL MODE: ASYNCHRONOUS ASSERTION, SYNCHRONIZED RELEASE
    #1;
    expect_bit(rst_n, 1'b0, "sys reset in reset");
    expect_bit(adc_rst_n, 1'b0, "adc reset in reset");
    expect_bit(out_clk, 1'b0, "out_clk in reset");
    expect_bit(frame_rst_n, 1'b0, "frame reset with spi_cs_n high");
    @(negedge sys_clk);
    sys_rst_n = 1'b1;
    @(posedge sys_clk);
    #0.1;
    expect_bit(rst_n, 1'b0, "sys reset after one edge");
    @(posedge sys_clk);
    #0.1;
    expect_bit(rst_n, 1'b1, "sys reset after two edges");
    expect_bit(adc_rst_n, 1'b0, "adc reset before its edges");
    @(posedge adc_clk);
    @(posedge adc_clk);
    #0.1;
    expect_bit(adc_rst_n, 1'b1, "adc reset after two edges");
    #(0.3);
    sys_rst_n = 1'b0;
    #0.1;
    expect_bit(rst_n, 1'b0, "sys reset asserts at once");
    expect_bit(adc_rst_n, 1'b0, "adc reset asserts at once");
    #(20);
    sys_rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #0.1;
    expect_bit(frame_rst_n, 1'b1, "frame reset with spi_cs_n low");

    // OUTPUT CLOCK AND FUNCTIONAL CLOCKS
    measure = 1'b1;
    repeat (40) @(posedge sys_clk);
    if (out_periods < 8) begin
      $display("ERROR: only %0d out_clk periods", out_periods);
      errors++;
    end
    #0.1;
    expect_bit(adc_clk_muxed, adc_clk, "adc clock in functional mode");
    expect_bit(spi_sclk_muxed, spi_sclk, "spi clock in functional mode");

    // TEST MODE: PAD RESETS, SYS_CLK EVERYWHERE
    measure = 1'b0;
    tst_mode = 1'b1;
    repeat (6) begin
      @(sys_clk);
      #0.1;
      expect_bit(adc_clk_muxed, sys_clk, "adc clock in test mode");
      expect_bit(spi_sclk_muxed, sys_clk, "spi clock in test mode");
      expect_bit(out_clk, sys_clk, "out clock in test mode");
    end
    sys_rst_n = 1'b0;
    #0.1;
    expect_bit(frame_rst_n, 1'b0, "frame reset from the pad in test mode");
    sys_rst_n = 1'b1;
    #0.1;
    expect_bit(rst_n, 1'b1, "sys reset bypassed in test mode");
    expect_bit(adc_rst_n, 1'b1, "adc reset bypassed in test mode");
    expect_bit(frame_rst_n, 1'b1, "frame reset released from the pad");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
