// Stack control: update and engine read commands for the eight bank slices, and the in-order read bus.
module stack
  import icefisher_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   rx_clear,

  input  logic                   mb_bist_en,
  input  logic                   mb_valid,
  input  logic                   mb_write,
  input  logic                   mb_read,
  input  logic [7:0]             mb_addr,
  input  logic                   mb_pattern,
  input  logic                   mb_clear,
  input  logic [BANKS-1:0]       mb_inject,
  output logic [BANKS-1:0]       fail,

  input  logic                   dec_valid,

  input  logic                   upd_valid,
  input  logic [3:0]             upd_station,
  input  logic [6:0]             upd_point,
  input  logic                   upd_negate,
  input  logic                   upd_first,
  input  logic [SAMPLE_BITS-1:0] upd_ns,
  input  logic [SAMPLE_BITS-1:0] upd_ew,

  input  logic                   rd_req,
  input  logic [3:0]             rd_station,
  input  logic [6:0]             rd_point,
  output logic                   rd_ack,
  output logic                   rd_data_valid,
  output logic [63:0]            rd_data,

  output logic                   stack_idle,
  output logic [15:0]            stack_cycles_max
);

  // Bank b holds stations b and b + 8. The scheduler sends at most one update per cycle in
  // station order, so the two updates of a bank are eight cycles apart and always fit.
  logic                   take_update;
  logic [2:0]             read_bank;
  logic                   bank_blocked;
  logic                   read_order_ok;

  logic                   cmd_valid_q;
  logic [BANKS-1:0]       cmd_select_q;
  logic                   cmd_update_q;
  logic [7:0]             cmd_addr_q;
  logic                   cmd_negate_q;
  logic                   cmd_first_q;
  logic [SAMPLE_BITS-1:0] sample_ns_q;
  logic [SAMPLE_BITS-1:0] sample_ew_q;

  logic [2:0]             recent_valid_q;   // updates taken 1, 2 and 3 cycles ago
  logic [2:0]             recent_bank_q [3];
  logic [2:0]             last_read_bank_q;
  logic [4:0]             reads_in_flight_q;

  logic [BANKS-1:0]       slice_busy;
  logic [BANKS-1:0]       slice_write;
  logic                   bus_valid [BANKS+1];
  logic [63:0]            bus_data [BANKS+1];

  // ARBITRATION
  // Updates take the command slot first. An engine read waits three cycles after an update to
  // its bank, so it neither moves the held update address nor meets the write, and it reads
  // the new sum. A read of another bank waits until the previous bank's data is out, to keep
  // the bus in request order.
  assign take_update = upd_valid & ~rx_clear;
  assign read_bank = rd_station[2:0];

  always_comb begin
    bank_blocked = 1'b0;
    for (int age = 0; age < 3; age++)
      bank_blocked = bank_blocked | (recent_valid_q[age] && recent_bank_q[age] == read_bank);
  end

  assign read_order_ok = (reads_in_flight_q == 5'd0) || (read_bank == last_read_bank_q);
  assign rd_ack = rd_req & ~upd_valid & ~rx_clear & ~bank_blocked & read_order_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_select_q <= '0;
      recent_valid_q <= 3'b000;
      reads_in_flight_q <= 5'd0;
    end else if (rx_clear) begin
      cmd_valid_q <= 1'b0;
      cmd_select_q <= '0;
      recent_valid_q <= 3'b000;
      reads_in_flight_q <= 5'd0;
    end else begin
      cmd_valid_q <= take_update | rd_ack;
      for (int bank = 0; bank < BANKS; bank++)
        cmd_select_q[bank] <= (take_update && upd_station[2:0] == 3'(bank))
                            || (rd_ack && read_bank == 3'(bank));
      recent_valid_q <= {recent_valid_q[1:0], take_update};
      reads_in_flight_q <= reads_in_flight_q + 5'(rd_ack) - 5'(rd_data_valid);
    end

  always_ff @(posedge clk) begin
    cmd_update_q <= take_update;
    cmd_addr_q <= take_update ? {upd_station[3], upd_point} : {rd_station[3], rd_point};
    cmd_negate_q <= upd_negate;
    cmd_first_q <= upd_first;
    recent_bank_q[0] <= upd_station[2:0];
    recent_bank_q[1] <= recent_bank_q[0];
    recent_bank_q[2] <= recent_bank_q[1];
    if (rd_ack)
      last_read_bank_q <= read_bank;
  end

  // Two updates of one bank must be at least four cycles apart.
  always_ff @(posedge clk)
    if (rst_n && take_update)
      for (int age = 0; age < 3; age++)
        assert (!(recent_valid_q[age] && recent_bank_q[age] == upd_station[2:0]));

  // A slice adds its sample two cycles after its command, so the sample register only moves
  // when an update is taken, and the scheduler changes it only between sweeps.
  always_ff @(posedge clk)
    if (take_update) begin
      sample_ns_q <= upd_ns;
      sample_ew_q <= upd_ew;
    end

  // BANK SLICES
  assign bus_valid[0] = 1'b0;
  assign bus_data[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_slice u_bank_slice (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .rx_clear     (rx_clear),
      .cmd_select   (cmd_select_q[b]),
      .cmd_update   (cmd_update_q),
      .cmd_addr     (cmd_addr_q),
      .cmd_negate   (cmd_negate_q),
      .cmd_first    (cmd_first_q),
      .sample_ns    (sample_ns_q),
      .sample_ew    (sample_ew_q),
      .busy         (slice_busy[b]),
      .write_strobe (slice_write[b]),
      .bus_in_valid (bus_valid[b]),
      .bus_in_data  (bus_data[b]),
      .bus_out_valid(bus_valid[b+1]),
      .bus_out_data (bus_data[b+1]),
      .mb_bist_en   (mb_bist_en),
      .mb_valid     (mb_valid),
      .mb_write     (mb_write),
      .mb_read      (mb_read),
      .mb_addr      (mb_addr),
      .mb_pattern   (mb_pattern),
      .mb_clear     (mb_clear),
      .mb_inject    (mb_inject[b]),
      .fail         (fail[b])
    );
  end

  assign rd_data_valid = bus_valid[BANKS] & ~rx_clear;
  assign rd_data = bus_data[BANKS];
  assign stack_idle = ~cmd_valid_q & ~|slice_busy & (reads_in_flight_q == 5'd0);

  // STACK_CYCLES
  // Cycles from dec_valid to the last bank write of that sample, largest since the last clear.
  logic        write_seen_q;
  logic [15:0] since_sample_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_seen_q <= 1'b0;
      since_sample_q <= 16'd0;
      stack_cycles_max <= 16'd0;
    end else if (rx_clear) begin
      write_seen_q <= 1'b0;
      since_sample_q <= 16'd0;
      stack_cycles_max <= 16'd0;
    end else begin
      write_seen_q <= |slice_write;
      if (dec_valid)
        since_sample_q <= 16'd0;
      else if (since_sample_q != 16'hFFFF)
        since_sample_q <= since_sample_q + 16'd1;
      if (write_seen_q && since_sample_q > stack_cycles_max)
        stack_cycles_max <= since_sample_q;
    end

endmodule
