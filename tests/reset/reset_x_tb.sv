`timescale 1ns/1ps

module reset_x_tb;

  localparam real PIN_START_NS = 0.001;
  localparam real SYS_HALF_NS = 3.75;
  localparam real ADC_HALF_NS = 125.0;
  localparam real ADC_PHASE_NS = 62.5;      // keeps adc_clk edges off the reset release
  localparam real SCLK_HALF_NS = 50.0;
  localparam real RESET_NS = 1000.0;        // the specification's minimum
  localparam real IDLE_NS = 4000.0;
  localparam real FRAME_GAP_NS = 200.0;
  localparam real TAIL_NS = 1000.0;
  localparam real SAMPLE_DELAY_NS = 1.0;    // outputs are read this long after each sys_clk edge
  localparam int  RESET_SETTLE_EDGES = 8;   // sys_clk rising edges in reset before outputs must be 0
  localparam int  SYNC_EDGES = 2;           // sys_clk rising edges through the reset synchronizer
  localparam int  MIN_RESET_CHECKS = 200;
  localparam int  MIN_CHECKS = 4000;
  localparam int  MAX_REPORTS = 20;
  localparam logic [11:0] ADC_VALUE = 12'h5A3;
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [31:0] ID_VALUE = 32'h1CEF_0001;

  // CHIP PINS
  logic        sys_clk = 1'b0;
  logic        sys_rst_n;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_d = ADC_VALUE;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi = 1'b0;
  logic        tst_mode = 1'b0;
  logic        tst_scan_en = 1'b0;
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

  // CLOCKS
  always #(SYS_HALF_NS) sys_clk = ~sys_clk;

  initial begin
    #(ADC_PHASE_NS);
    forever #(ADC_HALF_NS) adc_clk = ~adc_clk;
  end

  // FAILURE LOG
  int reset_checks = 0;
  int checks = 0;
  int failures = 0;

  // Icarus 13 answers $isunknown wrongly for a concatenation, so the bench reduces the word instead.
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // OUTPUT CHECKS
  // In reset every output must be 0 and MISO released. Once the sys_clk synchronizer has let go,
  // every output must be 0 or 1, and MISO must be driven exactly while spi_cs_n is low.
  typedef enum logic [1:0] {WAIT, IN_RESET, RELEASED} phase_t;

  phase_t phase = WAIT;
  int     reset_edges = 0;
  int     release_edges = 0;

  function automatic string output_text();
    return $sformatf("sts_pps=%b sts_irq=%b sts_lock=%b out_d=%b out_stb=%b spi_miso=%b spi_cs_n=%b",
                     sts_pps, sts_irq, sts_lock, out_d, out_stb, spi_miso, spi_cs_n);
  endfunction

  always @(posedge sys_clk) begin
    if (sys_rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges == RESET_SETTLE_EDGES)
        phase = IN_RESET;
    end else if (sys_rst_n === 1'b1) begin
      release_edges++;
      if (release_edges == SYNC_EDGES)
        phase = RELEASED;
    end
  end

  always @(sys_clk) begin
    #(SAMPLE_DELAY_NS);
    if (phase == IN_RESET) begin
      reset_checks++;
      if ({sts_pps, sts_irq, sts_lock, out_d, out_stb} !== 8'd0)
        fail($sformatf("output not 0 in reset: %s", output_text()));
      if (spi_miso !== 1'bz)
        fail($sformatf("spi_miso driven in reset: %s", output_text()));
    end else if (phase == RELEASED) begin
      checks++;
      if (unknown({sts_pps, sts_irq, sts_lock, out_d, out_stb}))
        fail($sformatf("unknown output after reset: %s", output_text()));
      if (spi_cs_n === 1'b1 && spi_miso !== 1'bz)
        fail($sformatf("spi_miso not released with spi_cs_n high: %s", output_text()));
      if (spi_cs_n === 1'b0 && unknown(spi_miso))
        fail($sformatf("spi_miso unknown inside a frame: %s", output_text()));
    end
  end

  // SPI READ
  // Mode 0: MOSI is set after each falling edge, MISO is read at rising edges 25 to 56.
  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    logic [15:0] header;
    header = {1'b1, 7'd0, address};
    data = 'x;
    spi_mosi = header[15];
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 56; edge_number++) begin
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (unknown(spi_miso))
        fail($sformatf("spi_miso unknown at SCLK rising edge %0d", edge_number));
      if (edge_number >= 25)
        data[56 - edge_number] = spi_miso;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (edge_number < 16) ? header[15 - edge_number] : 1'b0;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] id_word;
  logic [31:0] status_word;

  // The reset and chip select start at X, as at power-up, and take their levels 1 ps later, when every
  // process waits on them. Set at time zero, spi_cs_n could rise before the frame logic's asynchronous
  // clear is armed, and without SCLK nothing would clear that logic before the first frame.
  initial begin
    #(PIN_START_NS);
    sys_rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(RESET_NS);
    sys_rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    #(IDLE_NS);
    spi_read(ADDR_ID, id_word);
    $display("ID     = 0x%h", id_word);
    if (id_word !== ID_VALUE)
      fail($sformatf("ID read 0x%h, expected 0x%h", id_word, ID_VALUE));

    #(FRAME_GAP_NS);
    spi_read(ADDR_STATUS, status_word);
    $display("STATUS = 0x%h", status_word);
    if (unknown(status_word))
      fail($sformatf("STATUS read with unknown bits: %b", status_word));

    #(TAIL_NS);
    if (reset_checks < MIN_RESET_CHECKS)
      fail($sformatf("only %0d checks ran in reset, at least %0d expected", reset_checks, MIN_RESET_CHECKS));
    if (checks < MIN_CHECKS)
      fail($sformatf("only %0d checks ran after reset, at least %0d expected", checks, MIN_CHECKS));
    $display("%0d checks in reset, %0d after it from sys_clk rising edge %0d after release, %0d failures",
             reset_checks, checks, SYNC_EDGES, failures);
    if (failures == 0)
      $display("RESET-X BENCH PASS");
    else
      $display("RESET-X BENCH FAIL");
    $finish;
  end

endmodule
