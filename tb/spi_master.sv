module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input wire spi_miso,
  output logic miso_probe
);
  import icefisher_tb_pkg::*;

  real half_ns = 50.0;          // 10 MHz SCLK
  real gap_ns = 100.0;          // spi_cs_n high between frames
  real miso_valid_ns = 40.0;    // MISO valid after SCLK falls

  // miso_probe drives MISO weakly from the bench top, so a pin that the chip drives ignores it.
  initial miso_probe = 1'b0;

  realtime cs_rise_time = 0.0;
  realtime last_edge_time = 0.0;    // last rising edge of the last full frame
  int final_edges = 0;

  // A test can hold a frame before a chosen rising edge until it releases it.
  int hold_edge = 0;
  bit holding = 1'b0;
  bit hold_release = 1'b0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // MISO PROBES
  task automatic probe_miso(output logic value, output bit driven);
    logic low_value;
    logic high_value;
    miso_probe = 1'b0;
    #0.001;
    low_value = spi_miso;
    miso_probe = 1'b1;
    #0.001;
    high_value = spi_miso;
    miso_probe = 1'b0;
    value = low_value;
    driven = (low_value === high_value);
  endtask

  task automatic check_released(string where);
    logic value;
    bit driven;
    probe_miso(value, driven);
    if (driven)
      error($sformatf("spi_miso driven (%b) with spi_cs_n high, %s; expected high impedance", value, where));
  endtask

  // FRAME
  // length: SCLK cycles of the full frame; clocks: rising edges given before spi_cs_n rises (a cut
  // frame gives fewer); bits: MOSI, bit length-1 first. MISO is read at every rising edge, and from
  // the rising edge first_checked on it must be driven and equal to its value 40 ns after the fall.
  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic frame(input int length, input int clocks, input logic [127:0] bits, input int first_checked,
                       output logic [127:0] miso_bits);
    realtime edge_time;
    logic early_value;
    bit early_driven;
    logic value;
    bit driven;
    miso_bits = '0;
    wait_until(cs_rise_time + gap_ns);
    check_released("before a frame");
    spi_mosi = bits[length - 1];
    spi_cs_n = 1'b0;
    edge_time = $realtime + half_ns;
    for (int edge_index = 1; edge_index <= clocks; edge_index++) begin
      if (hold_edge == edge_index) begin
        holding = 1'b1;
        wait (hold_release);
        hold_release = 1'b0;
        hold_edge = 0;
        holding = 1'b0;
        if (edge_time < $realtime + half_ns)
          edge_time = $realtime + half_ns;
      end
      wait_until(edge_time - (2.0 * half_ns - miso_valid_ns) + half_ns);
      probe_miso(early_value, early_driven);
      wait_until(edge_time - 0.005);
      probe_miso(value, driven);
      wait_until(edge_time);
      spi_sclk = 1'b1;
      miso_bits[length - edge_index] = value;
      if (edge_index == length) begin
        last_edge_time = $realtime;
        final_edges++;
      end
      if (edge_index >= first_checked) begin
        if (!driven)
          error($sformatf("spi_miso not driven at rising edge %0d of a frame", edge_index));
        else if (!early_driven || early_value !== value)
          error($sformatf("spi_miso at rising edge %0d: %b 40 ns after the falling edge, %b at the rising edge",
                          edge_index, early_value, value));
      end
      wait_until(edge_time + half_ns);
      spi_sclk = 1'b0;
      if (edge_index < length)
        spi_mosi = bits[length - 1 - edge_index];
      edge_time = edge_time + 2.0 * half_ns;
    end
    wait_until(edge_time);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
    #(half_ns);
    check_released("after a frame");
  endtask

  // FRAME SERVER
  // One process runs every frame, so the frame code exists once however many places ask for one.
  bit claimed = 1'b0;
  int requests = 0;
  int served = 0;
  int request_length = 0;
  int request_clocks = 0;
  int request_first_checked = 0;
  logic [127:0] request_bits = '0;
  logic [127:0] result_bits = '0;

  initial begin
    forever begin
      wait (served != requests);
      frame(request_length, request_clocks, request_bits, request_first_checked, result_bits);
      served++;
    end
  end

  task automatic transfer(input int length, input int clocks, input logic [127:0] bits, input int first_checked,
                          output logic [127:0] miso_bits);
    wait (!claimed);
    claimed = 1'b1;
    request_length = length;
    request_clocks = clocks;
    request_bits = bits;
    request_first_checked = first_checked;
    requests++;
    wait (served == requests);
    miso_bits = result_bits;
    claimed = 1'b0;
  endtask

  // REGISTER ACCESS
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [127:0] unused;
    transfer(48, 48, {16'h0, 1'b0, 7'h0, address, data}, 99, unused);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [127:0] miso_bits;
    transfer(56, 56, {8'h0, 1'b1, 7'h0, address, 8'h0, 32'h0}, 25, miso_bits);
    data = miso_bits[31:0];
  endtask

  // A frame that ends after clocks rising edges.
  task automatic cut_write(input logic [7:0] address, input logic [31:0] data, input int clocks);
    logic [127:0] unused;
    transfer(48, clocks, {16'h0, 1'b0, 7'h0, address, data}, 99, unused);
  endtask

  task automatic cut_read(input logic [7:0] address, input int clocks);
    logic [127:0] unused;
    transfer(56, clocks, {8'h0, 1'b1, 7'h0, address, 8'h0, 32'h0}, 99, unused);
  endtask

  // A frame that goes on past its last bit, to length rising edges, with tail on MOSI after it.
  // The tail is right-aligned: its last bit goes with the last rising edge.
  task automatic long_write(input logic [7:0] address, input logic [31:0] data, input int length,
                            input logic [79:0] tail);
    logic [127:0] bits;
    logic [127:0] unused;
    bits = 128'(tail);
    bits[length - 1 -: 48] = {1'b0, 7'h0, address, data};
    transfer(length, length, bits, 99, unused);
  endtask

  task automatic long_read(input logic [7:0] address, input int length, input logic [71:0] tail,
                           output logic [31:0] data);
    logic [127:0] bits;
    logic [127:0] miso_bits;
    bits = 128'(tail);
    bits[length - 1 -: 56] = {1'b1, 7'h0, address, 8'h0, 32'h0};
    transfer(length, length, bits, 25, miso_bits);
    data = miso_bits[length - 25 -: 32];
  endtask

endmodule
