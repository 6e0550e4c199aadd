`timescale 1ns/1ps

module out_port_tb;

  // CLOCKS AND RESET
  // out_clk is made as in the core: a divider register on sys_clk, high for two cycles of four. A
  // zero-delay simulation then lets the out_clk side see sys_clk registers after an edge that both
  // clocks share. With +aligned the divider updates within the edge instead, so that side sees them
  // before it, as the hardware does once hold is met. The port must work either way.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] divider_q;
  logic [1:0] aligned_divider;
  logic out_clk;
  bit aligned;

  always #3.75 clk = !clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divider_q <= 2'd0;
    else
      divider_q <= divider_q + 2'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aligned_divider = 2'd0;
    else
      aligned_divider = aligned_divider + 2'd1;
  end

  assign out_clk = aligned ? aligned_divider[1] : divider_q[1];

  // DUT
  logic rx_clear = 1'b0;
  logic rec_valid = 1'b0;
  logic [63:0] rec_data = 64'd0;
  logic [3:0] out_d;
  logic out_stb;
  logic drop_event;

  out_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clear(rx_clear),
    .out_clk_in(out_clk),
    .out_rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .out_d(out_d),
    .out_stb(out_stb),
    .drop_event(drop_event)
  );

  // RESULT BOOKKEEPING
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // REFERENCE MODEL
  // Eight records, the head included while it is sent. The head is handed to the out_clk side at the
  // first edge at which none is in flight, and leaves at the sys_clk edge after its last nibble is
  // launched. A receive-path reset keeps only the record in flight.
  logic [63:0] model_fifo [$];
  bit model_in_flight = 0;
  bit model_drop = 0;
  bit pop_pending = 0;
  logic [63:0] sent [$];
  int accepted = 0;
  int dropped = 0;
  int discarded = 0;
  int kept_by_clear = 0;

  // LAUNCHED NIBBLES
  // Checked one half sys_clk period after each out_clk falling edge.
  int launch_count = -1;         // -1 idle, 0..15 record nibbles, 16 closing idle nibble
  int falls_waiting = 0;
  int second_fall_starts = 0;
  int idle_nibbles = 0;
  bit queued_at_end = 0;
  int back_to_back = 0;
  logic [63:0] sending;
  logic [1:0] last_divider = 2'd0;

  // Checker at the falling edge of sys_clk: inputs were driven 1 ns after the rising edge.
  always @(negedge clk) begin
    bit fall;
    bit pop;
    bit hand_over;
    bit full;
    fall = rst_n && last_divider == 2'd3 && divider_q == 2'd0;
    last_divider = divider_q;

    if (!rst_n) begin
      if (out_d !== 4'h0 || out_stb !== 1'b0)
        error($sformatf("out_d %h out_stb %b during reset", out_d, out_stb));
      if (drop_event !== 1'b0)
        error("drop_event during reset");
      discarded += model_fifo.size() - int'(pop_pending);
      // a record whose last nibble was launched but not yet sampled by out_stb is cut too
      if (sent.size() > received.size()) begin
        void'(sent.pop_back());
        discarded++;
      end
      model_fifo.delete();
      queued_at_end = 0;
      model_in_flight = 0;
      model_drop = 0;
      pop_pending = 0;
      launch_count = -1;
      falls_waiting = 0;
    end else begin
      if (drop_event !== model_drop)
        error($sformatf("drop_event %b, expected %b", drop_event, model_drop));
      if (out_stb !== out_clk)
        error("out_stb is not out_clk");

      // nibble launched at the last falling edge
      if (fall) begin
        if (launch_count >= 0 && launch_count < 16) begin
          if (out_d !== sending[63 - 4 * launch_count -: 4])
            error($sformatf("nibble %0d of %016h launched as %h", launch_count, sending, out_d));
          launch_count++;
          if (launch_count == 16) begin
            pop_pending = 1;
            sent.push_back(sending);
            queued_at_end = model_fifo.size() > 1;
          end
        end else if (launch_count == 16) begin
          if (out_d !== 4'h0)
            error($sformatf("closing nibble %h, expected 0", out_d));
          launch_count = -1;
          idle_nibbles = 1;
        end else if (out_d === 4'hA) begin
          if (!model_in_flight)
            error("start nibble without a record handed over");
          if (queued_at_end && idle_nibbles != 1)
            error($sformatf("%0d idle nibbles between queued records, expected 1", idle_nibbles));
          if (queued_at_end && idle_nibbles == 1)
            back_to_back++;
          queued_at_end = 0;
          if (falls_waiting != 0)
            second_fall_starts++;
          sending = model_fifo[0];
          launch_count = 0;
          falls_waiting = 0;
        end else begin
          if (out_d !== 4'h0)
            error($sformatf("idle nibble %h, expected 0", out_d));
          idle_nibbles++;
          if (model_in_flight) begin
            falls_waiting++;
            if (falls_waiting > 2)
              error("record handed over but not started within two out_clk periods");
          end
        end
      end

      // the next rising edge of sys_clk
      full = model_fifo.size() == 8;
      pop = model_in_flight && pop_pending;
      hand_over = !model_in_flight && model_fifo.size() != 0 && !rx_clear;
      if (pop) begin
        void'(model_fifo.pop_front());
        pop_pending = 0;
      end
      if (rx_clear) begin
        queued_at_end = 0;
        if (model_in_flight && !pop) begin
          discarded += model_fifo.size() - 1;
          model_fifo = '{model_fifo[0]};
          kept_by_clear++;
        end else begin
          discarded += model_fifo.size();
          model_fifo.delete();
        end
      end else if (rec_valid && !full) begin
        model_fifo.push_back(rec_data);
        accepted++;
      end
      model_drop = rec_valid && full && !rx_clear;
      if (model_drop)
        dropped++;
      if (hand_over)
        model_in_flight = 1;
      else if (pop)
        model_in_flight = 0;
    end
  end

  // RECEIVER
  // Samples out_d on the rising edge of out_stb, as the board does.
  logic [63:0] received [$];
  logic [63:0] shift;
  int receive_count = -1;

  always @(posedge out_stb) begin
    if (receive_count >= 0) begin
      shift = {shift[59:0], out_d};
      receive_count++;
      if (receive_count == 16) begin
        received.push_back(shift);
        receive_count = -1;
      end
    end else if (out_d == 4'hA) begin
      receive_count = 0;
    end
  end

  always @(negedge rst_n)
    receive_count = -1;

  // DRIVER
  task automatic next_cycle();
    @(posedge clk);
    #1;
    rec_valid = 1'b0;
  endtask

  task automatic push();
    rec_valid = 1'b1;
    rec_data = {random32(), random32()};
    next_cycle();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (model_fifo.size() != 0 || launch_count >= 0) begin
      next_cycle();
      guard++;
      if (guard > 2000) begin
        error("port does not drain");
        return;
      end
    end
    idle(8);
  endtask

  // Records offered during the clear are discarded without counting as drops.
  task automatic clear(int cycles);
    rx_clear = 1'b1;
    repeat (cycles) begin
      if (random_range(0, 1) == 1)
        push();
      else
        next_cycle();
    end
    rx_clear = 1'b0;
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // SCENARIOS
  int seed;
  int drops_before;
  int resets_in_record = 0;
  int clears_in_record = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    aligned = $test$plusargs("aligned");
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    idle(4);
    rst_n = 1'b1;

    // A record in the first cycle after reset, then single records
    push();
    for (int i = 0; i < 6; i++) begin
      idle(random_range(80, 200));
      push();
    end
    drain();

    // A burst of twelve: eight are held, the head among them, and four are dropped
    drops_before = dropped;
    repeat (12)
      push();
    if (dropped - drops_before != 4)
      error($sformatf("burst of 12 dropped %0d, expected 4", dropped - drops_before));
    drain();

    // Steady traffic near the port's rate, back to back with one idle nibble
    for (int i = 0; i < 40; i++) begin
      push();
      idle(random_range(40, 75));
    end
    drain();

    // Receive-path reset in every cycle of a record's transfer, then a record in the first cycle after it
    for (int offset = 0; offset < 100; offset++) begin
      repeat (3)
        push();
      idle(offset);
      if (launch_count >= 0 && launch_count < 16)
        clears_in_record++;
      clear(offset % 3 + 1);
      push();
      drain();
    end

    // Reset in mid-record
    for (int offset = 0; offset < 80; offset += 7) begin
      repeat (2)
        push();
      idle(offset);
      if (launch_count >= 0 && launch_count < 16)
        resets_in_record++;
      reset(random_range(1, 4));
      push();
      drain();
    end

    // Random traffic, clears and resets
    for (int i = 0; i < 20000; i++) begin
      case (random_range(0, 999))
        0, 1, 2, 3: clear(random_range(1, 4));
        4: reset(random_range(1, 4));
        default: begin
          if (random_range(0, 99) < 3 + (i / 2000) * 3)
            push();
          else
            next_cycle();
        end
      endcase
    end
    drain();

    // Every record that left is on the pins, in order
    if (received.size() != sent.size())
      error($sformatf("receiver got %0d records, %0d were launched", received.size(), sent.size()));
    for (int i = 0; i < received.size() && i < sent.size(); i++)
      if (received[i] !== sent[i])
        error($sformatf("received record %0d %016h, launched %016h", i, received[i], sent[i]));
    if (accepted != sent.size() + discarded)
      error($sformatf("%0d accepted, %0d sent, %0d discarded", accepted, sent.size(), discarded));

    $display("accepted %0d sent %0d dropped %0d discarded %0d kept by clear %0d back to back %0d", accepted,
             sent.size(), dropped, discarded, kept_by_clear, back_to_back);
    $display("clears in record %0d resets in record %0d starts at the second falling edge %0d", clears_in_record,
             resets_in_record, second_fall_starts);
    if (dropped == 0 || discarded == 0 || kept_by_clear == 0 || back_to_back == 0 || clears_in_record == 0
        || resets_in_record == 0)
      error("a scenario was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
