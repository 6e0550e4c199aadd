// MBIST starts and results as they cross the chip's SPI pins.
module mbist_readout (
  input wire sys_clk,
  input wire spi_sclk,
  input wire spi_cs_n,
  input wire spi_mosi,
  input wire spi_miso,
  input wire sts_irq,
  input wire [3:0] out_d,
  input wire out_stb,
  input int stream_pairs    // ADC pairs of the case stream whose falling edge has passed
);

  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h03;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h06;
  localparam int IRQ_MBIST_DONE = 3;
  localparam int WRITE_EDGES = 48;
  localparam int READ_EDGES = 56;

  longint cycle = 0;
  longint last_edge_cycle = 0;
  longint start_cycle = 0;
  bit running = 1'b0;
  bit done_enabled = 1'b0;
  int edges = 0;
  logic [63:0] mosi_bits = '0;
  logic [63:0] miso_bits = '0;

  always @(posedge sys_clk)
    cycle <= cycle + 1;

  // FRAMES
  always @(negedge spi_cs_n) begin
    edges = 0;
    mosi_bits = '0;
    miso_bits = '0;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      mosi_bits = {mosi_bits[62:0], spi_mosi};
      miso_bits = {miso_bits[62:0], spi_miso};
      edges++;
      last_edge_cycle = cycle;
    end
  end

  always @(posedge spi_cs_n) begin
    if (edges == WRITE_EDGES && mosi_bits[47] === 1'b0) begin
      if (mosi_bits[39:32] == REG_IRQ_ENABLE)
        done_enabled = mosi_bits[IRQ_MBIST_DONE];
      if (mosi_bits[39:32] == REG_MBIST_CTRL && mosi_bits[0] === 1'b1) begin
        // A START during a run is ignored by the chip, so the run keeps its first start.
        if (running) begin
          $display("MBIST READOUT start 0x%08h while busy", mosi_bits[31:0]);
        end else begin
          $display("MBIST READOUT start 0x%08h at pair %0d", mosi_bits[31:0], stream_pairs);
          start_cycle = last_edge_cycle;
          running = done_enabled;
          if (!done_enabled)
            $display("MBIST READOUT cycles not measured (MBIST_DONE interrupt masked)");
        end
      end
    end
    if (edges == READ_EDGES && mosi_bits[55] === 1'b1) begin
      if (mosi_bits[47:40] == REG_MBIST_FAIL)
        $display("MBIST READOUT fail 0x%08h", miso_bits[31:0]);
      if (mosi_bits[47:40] == REG_STATUS)
        $display("MBIST READOUT status 0x%08h", miso_bits[31:0]);
    end
  end

  // DONE
  always @(posedge sts_irq) begin
    if (running) begin
      $display("MBIST READOUT cycles %0d at pair %0d", cycle - start_cycle, stream_pairs);
      running = 1'b0;
    end
  end

  // RECORDS
  // Each record as the port sends it: start nibble 0xA, then 16 nibbles on out_stb rising edges.
  int nibbles = -1;
  logic [63:0] record = '0;

  always @(posedge out_stb) begin
    if (nibbles >= 0) begin
      record = {record[59:0], out_d};
      nibbles++;
      if (nibbles == 16) begin
        $display("MBIST READOUT record 0x%016h at pair %0d", record, stream_pairs);
        nibbles = -1;
      end
    end else if (out_d === 4'hA) begin
      nibbles = 0;
      record = '0;
    end
  end

  final
    $display("MBIST READOUT stream of %0d pairs", stream_pairs);

endmodule

bind icefisher_tb mbist_readout u_mbist_readout (
  .sys_clk(sys_clk),
  .spi_sclk(spi_sclk),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso),
  .sts_irq(sts_irq),
  .out_d(out_d),
  .out_stb(out_stb),
  .stream_pairs(u_adc.stream_falls)
);
