// Unit testbench of stack: read-modify-write sums, engine reads in order, clear, figure and BIST path.
`timescale 1ns / 1ps

module stack_tb;
  import icefisher_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        rx_clear = 1'b1;
  logic        mb_bist_en = 1'b0;
  logic        mb_valid = 1'b0;
  logic        mb_write = 1'b0;
  logic        mb_read = 1'b0;
  logic [7:0]  mb_addr = '0;
  logic        mb_pattern = 1'b0;
  logic        mb_clear = 1'b0;
  logic [7:0]  mb_inject = '0;
  logic [7:0]  fail;
  logic        dec_valid = 1'b0;
  logic        upd_valid = 1'b0;
  logic [3:0]  upd_station = '0;
  logic [6:0]  upd_point = '0;
  logic        upd_negate = 1'b0;
  logic        upd_first = 1'b0;
  logic [15:0] upd_ns = '0;
  logic [15:0] upd_ew = '0;
  logic        rd_req = 1'b0;
  logic [3:0]  rd_station = '0;
  logic [6:0]  rd_point = '0;
  logic        rd_ack;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        stack_idle;
  logic [15:0] stack_cycles_max;

  stack dut (.*);

  always #3.75 clk = ~clk;

  // REFERENCE
  logic [31:0] ref_ns [16][128];
  logic [31:0] ref_ew [16][128];
  logic        known [16][128];
  int          cycle = 0;
  int          errors = 0;
  int          updates = 0;
  int          reads_checked = 0;
  int          reads_unknown = 0;

  typedef struct {
    logic        known;
    logic [63:0] data;
  } expect_t;

  expect_t     expected_reads [$];
  int          last_accept [16][128];   // cycle an update of the word was taken

  always @(negedge clk) cycle++;

  // Updates are applied when taken and reads see every update taken before them.
  always @(posedge clk)
    if (rst_n && !rx_clear) begin
      if (upd_valid) begin
        logic [31:0] add_ns;
        logic [31:0] add_ew;
        add_ns = upd_negate ? -32'($signed(upd_ns)) : 32'($signed(upd_ns));
        add_ew = upd_negate ? -32'($signed(upd_ew)) : 32'($signed(upd_ew));
        if (upd_first) begin
          ref_ns[upd_station][upd_point] = add_ns;
          ref_ew[upd_station][upd_point] = add_ew;
          known[upd_station][upd_point] = 1'b1;
        end else begin
          ref_ns[upd_station][upd_point] += add_ns;
          ref_ew[upd_station][upd_point] += add_ew;
        end
        last_accept[upd_station][upd_point] = cycle;
        updates++;
      end
      if (rd_ack) begin
        expect_t item;
        if (upd_valid) begin
          $display("BENCH FAIL read taken together with an update");
          errors++;
        end
        item.known = known[rd_station][rd_point];
        item.data = {ref_ns[rd_station][rd_point], ref_ew[rd_station][rd_point]};
        expected_reads.push_back(item);
      end
    end

  // A clear drops every read in flight, so nothing may come out during or after it.
  always @(posedge clk)
    if (rst_n && rx_clear) begin
      expected_reads.delete();
      if (rd_data_valid) begin
        $display("BENCH FAIL read data during a clear");
        errors++;
      end
    end else if (rst_n && rd_data_valid) begin
      if (expected_reads.size() == 0) begin
        $display("BENCH FAIL read data with no read outstanding");
        errors++;
      end else begin
        expect_t item;
        item = expected_reads.pop_front();
        if (!item.known)
          reads_unknown++;
        else if (rd_data !== item.data) begin
          $display("BENCH FAIL read %0d: got %h want %h", reads_checked, rd_data, item.data);
          errors++;
        end
        reads_checked++;
      end
    end

  // SAMPLES AND SWEEPS
  // Like the scheduler, a sweep gives station s the sweep's cycle s, so the two stations of a
  // bank are eight cycles apart.
  int  sample_cycle;
  int  worst_cycles = 0;
  bit  all_first = 1'b0;
  bit  hot = 1'b0;             // every update goes to point 9
  int  active_limit = 8;

  task automatic sweep(input int delay, input logic [6:0] point = 7'd0);
    @(posedge clk);
    dec_valid <= 1'b1;
    upd_ns <= 16'($urandom);
    upd_ew <= 16'($urandom);
    @(posedge clk);
    dec_valid <= 1'b0;
    repeat (delay) @(posedge clk);
    for (int s = 0; s < 16; s++) begin
      @(posedge clk);
      upd_valid <= all_first || ($urandom_range(0, 15) < active_limit);
      upd_station <= 4'(s);
      upd_point <= (all_first || hot) ? (hot ? 7'd9 : point) : 7'($urandom);
      upd_negate <= 1'($urandom);
      upd_first <= all_first || ($urandom_range(0, 3) == 0);
    end
    @(posedge clk);
    upd_valid <= 1'b0;
    // a sample's writes end before the next sample arrives
    repeat (6) @(posedge clk);
  endtask

  // the figure: an update's write is five cycles after the cycle it is taken in
  always @(posedge clk)
    if (rst_n && !rx_clear) begin
      if (dec_valid)
        sample_cycle = cycle;
      if (upd_valid && (cycle + 5 - sample_cycle) > worst_cycles)
        worst_cycles = cycle + 5 - sample_cycle;
    end

  // ENGINE
  bit  engine_on = 1'b0;
  bit  engine_random = 1'b0;   // random station per read instead of 128-point passes
  bit  engine_hot = 1'b0;      // station 5 point 9 again and again

  initial begin
    logic [3:0] station;
    logic [6:0] point;
    station = 0;
    point = 0;
    forever begin
      @(posedge clk);
      if (rd_req && rd_ack) begin
        if (engine_random) begin
          station = 4'($urandom);
          point = 7'($urandom);
        end else begin
          point = point + 7'd1;
          if (point == 7'd0)
            station = 4'($urandom);
        end
      end
      rd_req <= engine_on && ($urandom_range(0, 9) < 8);
      rd_station <= engine_hot ? 4'd5 : station;
      rd_point <= engine_hot ? 7'd9 : point;
    end
  end

  // IDLE
  int idle_errors_before;
  task automatic drain;
    engine_on = 1'b0;
    repeat (30) @(posedge clk);
    if (!stack_idle || expected_reads.size() != 0) begin
      $display("BENCH FAIL not idle after drain (%0d reads left)", expected_reads.size());
      errors++;
    end
  endtask

  // BIST
  task automatic bist_operation(input logic write, input logic [7:0] addr, input logic pattern);
    @(posedge clk);
    mb_valid <= 1'b1;
    mb_write <= write;
    mb_read <= ~write;
    mb_addr <= addr;
    mb_pattern <= pattern;
  endtask

  task automatic bist_run(input logic [7:0] inject, input logic [7:0] want_fail);
    @(posedge clk);
    mb_clear <= 1'b1;
    @(posedge clk);
    mb_clear <= 1'b0;
    for (int a = 0; a < 256; a++)
      bist_operation(1'b1, 8'(a), 1'b0);
    for (int a = 0; a < 256; a++)
      bist_operation(1'b0, 8'(a), 1'b0);
    @(posedge clk);
    mb_valid <= 1'b0;
    mb_inject <= inject;
    for (int a = 0; a < 4; a++)
      bist_operation(1'b0, 8'(a * 37), 1'b0);
    @(posedge clk);
    mb_valid <= 1'b0;
    repeat (6) @(posedge clk);
    mb_inject <= '0;
    if (fail !== want_fail) begin
      $display("BENCH FAIL BIST fail bits %b, want %b", fail, want_fail);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    rx_clear <= 1'b0;
    repeat (4) @(posedge clk);
    if (!stack_idle) begin
      $display("BENCH FAIL not idle after reset");
      errors++;
    end

    // every word starts with a first write
    all_first = 1'b1;
    for (int p = 0; p < 128; p++)
      sweep(p % 16, 7'(p));
    all_first = 1'b0;

    // sums with engine passes in the free cycles
    engine_on = 1'b1;
    for (int i = 0; i < 800; i++)
      sweep($urandom_range(0, 15));

    // reads jumping between banks
    engine_random = 1'b1;
    for (int i = 0; i < 500; i++)
      sweep($urandom_range(0, 15));

    // reads of the word that is being updated
    engine_hot = 1'b1;
    hot = 1'b1;
    active_limit = 16;
    for (int i = 0; i < 200; i++)
      sweep($urandom_range(0, 15));
    engine_hot = 1'b0;
    hot = 1'b0;
    active_limit = 8;
    drain();
    if (stack_cycles_max != 16'(worst_cycles)) begin
      $display("BENCH FAIL STACK_CYCLES %0d, want %0d", stack_cycles_max, worst_cycles);
      errors++;
    end
    $display("stack: STACK_CYCLES %0d", stack_cycles_max);

    // clears of 20 cycles and of one cycle, with reads and updates in flight
    engine_random = 1'b0;
    for (int length = 20; length > 0; length -= 19) begin
      engine_on = 1'b1;
      for (int i = 0; i < 20; i++)
        sweep($urandom_range(0, 15));
      fork
        sweep(3);
        begin
          repeat (12) @(posedge clk);
          rx_clear <= 1'b1;
          repeat (length) @(posedge clk);
          rx_clear <= 1'b0;
          if (stack_cycles_max != 16'd0) begin
            $display("BENCH FAIL clear left STACK_CYCLES %0d", stack_cycles_max);
            errors++;
          end
        end
      join
      for (int s = 0; s < 16; s++)
        for (int p = 0; p < 128; p++)
          if (cycle - last_accept[s][p] < 40)
            known[s][p] = 1'b0;
      worst_cycles = 0;
      for (int i = 0; i < 100; i++)
        sweep($urandom_range(0, 15));
    end
    drain();
    if (stack_cycles_max != 16'(worst_cycles)) begin
      $display("BENCH FAIL STACK_CYCLES %0d after the clears, want %0d", stack_cycles_max, worst_cycles);
      errors++;
    end

    // BIST through every slice, then stacking again from first writes
    @(posedge clk);
    mb_bist_en <= 1'b1;
    repeat (3) @(posedge clk);
    bist_run(8'h00, 8'h00);
    bist_run(8'h08, 8'h08);
    bist_run(8'h00, 8'h00);
    @(posedge clk);
    mb_bist_en <= 1'b0;
    repeat (3) @(posedge clk);
    for (int s = 0; s < 16; s++)
      for (int p = 0; p < 128; p++)
        known[s][p] = 1'b0;
    all_first = 1'b1;
    for (int p = 0; p < 128; p++)
      sweep(p % 16, 7'(p));
    all_first = 1'b0;
    engine_on = 1'b1;
    for (int i = 0; i < 100; i++)
      sweep($urandom_range(0, 15));
    drain();

    $display("stack: %0d updates, %0d reads checked, %0d of unknown words", updates, reads_checked, reads_unknown);
    if (errors == 0 && reads_checked > 20000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
