// SPI mode 0 slave: frame decoder on SCLK and the request handshake into sys_clk.
module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        frame_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_mode,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        req,
  output logic        wr,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic [5:0]  bit_count_q;   // rising edges in this frame, stops at 63
  logic [30:0] shift_q;
  logic        header_done;
  logic        write_done;
  logic        request_q;
  logic        request_clear_n;
  logic        held_q;        // sys_clk: rdata holds the answer to the last request
  logic        held_sync;
  logic [31:0] miso_shift_q;

  // FRAME
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= 6'd0;
    end else if (bit_count_q != 6'd63) begin
      bit_count_q <= bit_count_q + 6'd1;
    end
  end

  always_ff @(posedge spi_sclk) begin
    shift_q <= {shift_q[29:0], spi_mosi};
  end

  assign header_done = bit_count_q == 6'd15;
  assign write_done = bit_count_q == 6'd47 && wr;

  // HELD COMMAND
  // No frame reset reaches these, so a request stays intact after spi_cs_n rises.
  always_ff @(posedge spi_sclk) begin
    if (header_done) begin
      wr <= ~shift_q[14];
      addr <= {shift_q[6:0], spi_mosi};
    end
    if (write_done) begin
      wdata <= {shift_q, spi_mosi};
    end
  end

  // REQUEST
  // The registered acknowledge clears the request without SCLK, and a sys_clk reset drops it.
  // Scan keeps the acknowledge off this pin so that shifting does not clear the flop.
  assign request_clear_n = rst_n & ~(ack & ~tst_mode);

  always_ff @(posedge spi_sclk or negedge request_clear_n) begin
    if (!request_clear_n) begin
      request_q <= 1'b0;
    end else if ((header_done && shift_q[14]) || write_done) begin
      request_q <= 1'b1;
    end
  end

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (req)
  );

  // READ DATA HELD
  // Cleared when a request arrives and set once it is acknowledged. A read samples it seven SCLK
  // periods after its request, long after the sys_clk side has cleared it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (req) begin
      held_q <= ack;
    end
  end

  sync_2ff u_held_sync (
    .clk   (spi_sclk),
    .rst_n (frame_rst_n),
    .d     (held_q),
    .q     (held_sync)
  );

  // MISO
  // The word is taken at the falling edge after the 24th rising edge and shifted out MSB first.
  always_ff @(negedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift_q <= 32'd0;
    end else if (bit_count_q == 6'd24 && !wr) begin
      miso_shift_q <= held_sync ? rdata : 32'd0;
    end else begin
      miso_shift_q <= {miso_shift_q[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift_q[31];
  assign spi_miso_oe = ~spi_cs_n;

endmodule
