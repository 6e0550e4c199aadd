// Unit bench of the SPI slave with the register file, clocks and resets.
`timescale 1ns/1ps
module spi_slave_tb;
  import icefisher_pkg::*;

  localparam real SYS_HALF = 3.75;
  localparam real SCLK_HALF = 50.0;

  logic sys_clk = 1'b0;
  logic sys_rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tst_mode = 1'b0;

  logic adc_clk_muxed, spi_sclk_muxed, out_clk, rst_n, adc_rst_n, frame_rst_n;
  logic spi_miso, spi_miso_oe;
  logic req, wr, ack;
  logic [7:0] addr;
  logic [31:0] wdata, rdata;

  logic cfg_wr;
  logic [3:0] cfg_station, cfg_rd_station;
  logic [2:0] cfg_index, cfg_rd_index;
  logic [31:0] cfg_data, cfg_rd_data;
  logic rx_clear;
  logic [3:0] stack_shift, mu_shift, mbist_sel;
  logic [6:0] track_point;
  logic [15:0] lock_mask;
  logic [1023:0] constraint_flat;
  logic mbist_start, mbist_inject;
  logic overflow_event = 1'b0, skip_event = 1'b0, drop_event = 1'b0, lock_change = 1'b0;
  logic mbist_done = 1'b0;
  logic [27:0] pps_period, pps_count;
  logic pps, sts_irq;

  int errors = 0;
  int cfg_writes = 0;
  int starts = 0;
  logic [31:0] last_cfg;

  always #(SYS_HALF) sys_clk = ~sys_clk;

  clocks_resets u_clocks (
    .sys_clk, .adc_clk (1'b0), .spi_sclk, .spi_cs_n, .sys_rst_n, .tst_mode,
    .adc_clk_muxed, .spi_sclk_muxed, .out_clk, .rst_n, .adc_rst_n, .frame_rst_n
  );

  spi_slave dut (
    .spi_sclk (spi_sclk_muxed), .spi_cs_n, .spi_mosi, .frame_rst_n, .clk (sys_clk), .rst_n, .tst_mode,
    .spi_miso, .spi_miso_oe, .req, .wr, .addr, .wdata, .ack, .rdata
  );

  regs u_regs (
    .clk (sys_clk), .rst_n,
    .spi_req (req), .spi_wr (wr), .spi_addr (addr), .spi_wdata (wdata), .spi_ack (ack), .spi_rdata (rdata),
    .cfg_wr, .cfg_station, .cfg_index, .cfg_data, .cfg_rd_station, .cfg_rd_index, .cfg_rd_data,
    .rx_clear, .stack_shift, .mu_shift, .track_point, .lock_mask, .constraint_flat,
    .station_valid (16'hA5C3), .sts_lock (1'b1), .lock_change,
    .mbist_start, .mbist_inject, .mbist_sel, .mbist_busy (1'b0), .mbist_done, .mbist_pass (1'b1),
    .mbist_fail (10'h2B1), .mb_hold (1'b0),
    .overflow_event, .skip_event, .drop_event, .stack_cycles (16'd217),
    .pps_period, .pps_count, .sts_irq
  );

  pps_gen u_pps (.clk (sys_clk), .rst_n, .period (pps_period), .count (pps_count), .pps);

  // Station read port stands in for sched: a fixed function of station and index.
  assign cfg_rd_data = {8'h5A, 4'd0, cfg_rd_station, 13'd0, cfg_rd_index};

  always @(posedge sys_clk) begin
    if (cfg_wr) begin
      cfg_writes++;
      last_cfg <= {cfg_data[23:0], 1'b0, cfg_index, cfg_station};
    end
    if (mbist_start)
      starts++;
  end

  // MISO must be driven exactly while spi_cs_n is low.
  always @(spi_cs_n or spi_miso_oe) begin
    #0.1;
    if (spi_miso_oe !== !spi_cs_n) begin
      $display("ERROR: spi_miso_oe %b with spi_cs_n %b", spi_miso_oe, spi_cs_n);
      errors++;
    end
  end

  task automatic frame(input logic read, input logic [7:0] address, input logic [31:0] data,
                       output logic [31:0] answer, input int cut = 0);
    logic [55:0] bits;
    int length;
    length = read ? 56 : 48;
    bits = read ? {1'b1, 7'd0, address, 40'd0} : {1'b0, 7'd0, address, data, 8'd0};
    if (cut > 0)
      length = cut;
    answer = 32'd0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      spi_mosi = bits[55 - i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (i >= 24)
        answer[55 - i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  // A frame of 128 SCLK cycles; answer holds MISO at rising edges 25 to 56.
  task automatic long_frame(input logic [127:0] bits, output logic [31:0] answer);
    answer = 32'd0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 128; i++) begin
      spi_mosi = bits[127 - i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (i >= 24 && i < 56)
        answer[55 - i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame(1'b0, address, data, unused);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] answer;
    frame(1'b1, address, 32'd0, answer);
    if (answer !== expected) begin
      $display("ERROR: %s: read %h from %h, expected %h", what, answer, address, expected);
      errors++;
    end
  endtask

  task automatic pulse(ref logic event_line);
    @(negedge sys_clk);
    event_line = 1'b1;
    @(negedge sys_clk);
    event_line = 1'b0;
  endtask

  task automatic reset_chip(input real low_ns);
    sys_rst_n = 1'b0;
    #(low_ns);
    sys_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] answer;
    int previous;

    // FIRST FRAME AFTER RESET IS A WRITE
    #(17.3);
    reset_chip(1000.0);
    write_reg(ADDR_LOCK_MASK, 32'h0000_BEEF);
    check_read(ADDR_LOCK_MASK, 32'h0000_BEEF, "write in first frame");

    // FIRST FRAME AFTER RESET IS A READ
    #(233.1);
    reset_chip(1000.0);
    check_read(ADDR_ID, CHIP_ID, "read in first frame");
    check_read(ADDR_LOCK_MASK, 32'h0, "lock mask after reset");

    // RESET VALUES
    check_read(ADDR_CTRL, 32'h000C_0630, "CTRL reset");
    check_read(ADDR_STATUS, 32'hA5C3_000C, "STATUS");
    check_read(ADDR_MBIST_FAIL, 32'h0000_02B1, "MBIST_FAIL");
    check_read(ADDR_PPS_PERIOD, 32'd133333332, "PPS_PERIOD reset");
    check_read(ADDR_STACK_CYCLES, 32'd217, "STACK_CYCLES");
    check_read(8'h80 + 8'd8 * 8'd3 + 8'd4, 32'h0000_4000, "CONSTRAINT_NS reset");
    check_read(8'h80 + 8'd8 * 8'd3 + 8'd5, 32'h0, "CONSTRAINT_EW reset");
    check_read(8'h80 + 8'd8 * 8'd9 + 8'd2, {8'h5A, 4'd0, 4'd9, 13'd0, 3'd2}, "station read port");
    check_read(8'h80 + 8'd8 * 8'd9 + 8'd6, 32'h0, "reserved station word");
    check_read(8'h3F, 32'h0, "unused address");

    // BACK-TO-BACK WRITES AND READS, NO DUPLICATE ACCESS
    previous = cfg_writes;
    write_reg(ADDR_CTRL, 32'h0041_0A51);
    write_reg(8'h80 + 8'd8 * 8'd5 + 8'd1, 32'h0000_9BA0);
    write_reg(8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h1234_5678);
    write_reg(8'h80 + 8'd8 * 8'd15 + 8'd5, 32'h9ABC_DEF0);
    write_reg(ADDR_PPS_PERIOD, 32'hF000_0FFF);
    write_reg(ADDR_ID, 32'h0);
    if (cfg_writes != previous + 3) begin
      $display("ERROR: %0d station writes reached sched, expected 3", cfg_writes - previous);
      errors++;
    end
    if (last_cfg !== {24'hBCDEF0, 1'b0, 3'd5, 4'd15}) begin
      $display("ERROR: station write carried %h", last_cfg);
      errors++;
    end
    if (rx_clear !== 1'b0 || stack_shift !== 4'd5 || mu_shift !== 4'hA || track_point !== 7'h41) begin
      $display("ERROR: CTRL fields not applied");
      errors++;
    end
    if (constraint_flat[64*15 +: 64] !== 64'h9ABC_DEF0_1234_5678) begin
      $display("ERROR: constraint of station 15 is %h", constraint_flat[64*15 +: 64]);
      errors++;
    end
    check_read(ADDR_CTRL, 32'h0041_0A51, "CTRL");
    check_read(ADDR_PPS_PERIOD, 32'h0000_0FFF, "PPS_PERIOD");
    check_read(8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h1234_5678, "CONSTRAINT_NS");
    check_read(8'h80 + 8'd8 * 8'd15 + 8'd5, 32'h9ABC_DEF0, "CONSTRAINT_EW");
    check_read(ADDR_ID, CHIP_ID, "ID after a write to it");
    check_read(ADDR_STATUS, 32'hA5C3_001C, "STATUS with the receive path on");

    // MBIST START IS ONE PULSE, INJECT AND SELECT READ BACK
    previous = starts;
    write_reg(ADDR_MBIST_CTRL, 32'h0000_0093);
    if (starts != previous + 1 || mbist_inject !== 1'b1 || mbist_sel !== 4'd9) begin
      $display("ERROR: MBIST_CTRL write gave %0d starts", starts - previous);
      errors++;
    end
    check_read(ADDR_MBIST_CTRL, 32'h0000_0092, "MBIST_CTRL");

    // FRAMES THAT END EARLY DO NOTHING
    previous = cfg_writes;
    frame(1'b0, 8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h0BAD_0BAD, answer, 47);
    frame(1'b0, 8'h80 + 8'd8 * 8'd2, 32'h0BAD_0BAD, answer, 20);
    frame(1'b1, ADDR_ID, 32'h0, answer, 10);
    if (cfg_writes != previous) begin
      $display("ERROR: a cut frame wrote a station register");
      errors++;
    end
    check_read(8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h1234_5678, "cut write");

    // FRAMES THAT GO ON PAST THEIR LAST BIT
    // Each tail holds a whole write frame 64 cycles after the start, which a bit count that wrapped
    // instead of stopping would decode.
    previous = cfg_writes;
    long_frame({1'b0, 7'd0, ADDR_LOCK_MASK, 32'h0000_7E57, 16'hFFFF,
                1'b0, 7'd0, 8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h0BAD_0BAD, 16'h0000}, answer);
    check_read(ADDR_LOCK_MASK, 32'h0000_7E57, "write frame of 128 cycles");
    long_frame({1'b1, 7'd0, ADDR_LOCK_MASK, 40'd0, 8'hFF,
                1'b0, 7'd0, 8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h0BAD_0BAD, 16'h0000}, answer);
    if (answer !== 32'h0000_7E57) begin
      $display("ERROR: read frame of 128 cycles answered %h, expected 00007e57", answer);
      errors++;
    end
    if (cfg_writes != previous) begin
      $display("ERROR: the tail of a long frame wrote a station register");
      errors++;
    end
    check_read(8'h80 + 8'd8 * 8'd15 + 8'd4, 32'h1234_5678, "station word after long frames");

    // INTERRUPTS AND COUNTERS
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_0004);
    pulse(overflow_event);
    pulse(skip_event);
    pulse(skip_event);
    repeat (3) pulse(drop_event);
    mbist_done = 1'b1;
    pulse(lock_change);
    #(20);
    if (sts_irq !== 1'b1) begin
      $display("ERROR: sts_irq low with RECORD_DROP enabled");
      errors++;
    end
    check_read(ADDR_IRQ_STATUS, 32'h0000_001F, "IRQ_STATUS");
    check_read(ADDR_OVERFLOW_COUNT, 32'd1, "OVERFLOW_COUNT");
    check_read(ADDR_SKIP_COUNT, 32'd2, "SKIP_COUNT");
    check_read(ADDR_DROP_COUNT, 32'd3, "DROP_COUNT");
    write_reg(ADDR_IRQ_STATUS, 32'h0000_0005);
    check_read(ADDR_IRQ_STATUS, 32'h0000_001A, "IRQ_STATUS after clearing");
    #(20);
    if (sts_irq !== 1'b0) begin
      $display("ERROR: sts_irq high after clearing");
      errors++;
    end

    // 1PPS
    if (pps_count > 28'hFFF || pps !== (pps_count < 28'h100000)) begin
      $display("ERROR: 1PPS counter %h outside its period, pps %b", pps_count, pps);
      errors++;
    end

    // SYS_CLK RESET DROPS A WRITE AND ANSWERS A READ WITH 0
    sys_rst_n = 1'b0;
    write_reg(ADDR_LOCK_MASK, 32'h0000_1111);
    check_read(ADDR_ID, 32'h0, "read while in reset");
    sys_rst_n = 1'b1;
    #(200);
    check_read(ADDR_LOCK_MASK, 32'h0, "write during reset");

    // RESET BETWEEN A WRITE'S REQUEST AND THE SYS_CLK SIDE
    fork
      write_reg(ADDR_LOCK_MASK, 32'h0000_2222);
      begin
        #(47 * 2 * SCLK_HALF + SCLK_HALF + 3.0);
        reset_chip(100.0);
      end
    join
    check_read(ADDR_LOCK_MASK, 32'h0, "write cut by a reset");
    write_reg(ADDR_LOCK_MASK, 32'h0000_3333);
    check_read(ADDR_LOCK_MASK, 32'h0000_3333, "write after a reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
