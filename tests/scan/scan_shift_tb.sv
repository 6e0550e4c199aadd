`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 8192;
  localparam realtime PERIOD = 40ns;
  localparam realtime DRIVE = 25ns;     // after the rising edge, past the falling edge
  localparam realtime STROBE = 30ns;    // 10 ns before the next rising edge

  // PINS
  logic        sys_clk = 1'b0;
  logic        sys_rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_d = '0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        tst_mode = 1'b1;
  logic        tst_scan_en = 1'b1;
  wire  [3:0]  out_d;
  wire         out_stb;
  wire         spi_miso;
  wire         sts_pps;
  wire         sts_irq;
  wire         sts_lock;

  icefisher dut (
    .adc_clk     (adc_clk),
    .adc_d       (adc_d),
    .out_d       (out_d),
    .out_stb     (out_stb),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .sys_clk     (sys_clk),
    .sys_rst_n   (sys_rst_n),
    .sts_pps     (sts_pps),
    .sts_irq     (sts_irq),
    .sts_lock    (sts_lock),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en)
  );

  always #(PERIOD / 2) sys_clk = ~sys_clk;

  // SCAN-OUT DELAY
  // Latest change of out_d after a sys_clk rising edge, so a run with back-annotated delays shows them.
  realtime last_rise = 0;
  realtime out_delay = 0;
  always @(posedge sys_clk) last_rise = $realtime;
  always @(out_d) if ($realtime - last_rise > out_delay && $realtime - last_rise < PERIOD) out_delay = $realtime - last_rise;

  // SHIFT AND COMPARE
  // Every chain is flushed with one full chain of random bits after its own length of fill, so each
  // flop's shift path is seen passing both values many times.
  int   length [CHAINS];
  logic pattern [CHAINS][2 * MAX_LENGTH];
  logic seen [CHAINS][2 * MAX_LENGTH];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   longest;
  int   failed;
  logic [31:0] state;

  // A chain that loses or gains flops still passes the bits on, only earlier or later. The shift
  // with the fewest mismatches over the compared cycles is reported as its effective length.
  task automatic effective_length(input int chain);
    int best;
    int best_wrong;
    best = 0;
    best_wrong = length[chain] + 1;
    for (int shift = length[chain] - 64; shift <= length[chain] + 8; shift++) begin
      int wrong;
      wrong = 0;
      if (shift < 1)
        continue;
      for (int cycle = length[chain]; cycle < 2 * length[chain]; cycle++)
        if (seen[chain][cycle] !== pattern[chain][cycle - shift])
          wrong++;
      if (wrong < best_wrong) begin
        best_wrong = wrong;
        best = shift;
      end
    end
    $display("chain %0d: shifts as a chain of %0d flops, %0d mismatches at that length", chain, best, best_wrong);
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no valid +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    // Patterns come from a xorshift generator, so that every simulator sees the same bits.
    if (!$value$plusargs("seed=%d", state) || state == 0) begin
      state = 32'd1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 2 * longest; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[31];
      end
    end

    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      @(posedge sys_clk);
`ifdef SCAN_PROGRESS
      // An event-driven run with delays takes minutes, so it reports its progress.
      if (cycle % 500 == 0) begin
        $display("progress: cycle %0d of %0d at %0t", cycle, 2 * longest, $time);
        $fflush();
      end
`endif
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        adc_d[chain] = pattern[chain][cycle];
      end
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = out_d[chain];
        if (cycle >= length[chain] && cycle < 2 * length[chain]) begin
          compared[chain]++;
          if (out_d[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 5) begin
              $display("chain %0d cycle %0d: out_d = %b, expected %b", chain, cycle, out_d[chain],
                       pattern[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        effective_length(chain);
      if (mismatches[chain] != 0 || compared[chain] != length[chain])
        failed++;
    end
    $display("out_d settles %0.3f ns after the sys_clk rising edge", out_delay);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
