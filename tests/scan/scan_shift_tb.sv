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

  // SHIFT AND COMPARE
  // Every chain is flushed with one full chain of random bits after its own length of fill, so each
  // flop's shift path is seen passing both values many times.
  int   length [CHAINS];
  logic pattern [CHAINS][2 * MAX_LENGTH];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   longest;
  logic [31:0] state;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no valid +length%0d", chain);
        $fatal(1);
      end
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
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        adc_d[chain] = pattern[chain][cycle];
      end
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != length[chain]) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
