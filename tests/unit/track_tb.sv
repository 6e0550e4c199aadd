`timescale 1ns/1ps

module track_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // DUT
  logic rx_clear = 1'b0;
  logic mb_clear_valid = 1'b0;
  logic [6:0] track_point = 7'd12;
  logic [15:0] lock_mask = 16'd0;
  logic y_valid = 1'b0;
  logic [15:0] y = 16'd0;
  logic [6:0] y_point = 7'd0;
  logic [3:0] y_station = 4'd0;
  logic y_set = 1'b0;
  logic y_cfg_new = 1'b0;
  logic [1:0] y_moved = 2'b00;
  logic [16:0] y_offset = 17'd0;
  logic y_ready;
  logic tmem_req;
  logic tmem_write;
  logic [5:0] tmem_addr;
  logic [63:0] tmem_wdata;
  logic [63:0] tmem_rdata;
  logic tmem_rdata_valid;
  logic rec_valid;
  logic [63:0] rec_data;
  logic track_done;
  logic [3:0] track_station;
  logic [1:0] track_move;
  logic track_idle;
  logic sts_lock;
  logic lock_change;

  track dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .rx_clear(rx_clear),
    .mb_clear_valid(mb_clear_valid),
    .track_point(track_point),
    .lock_mask(lock_mask),
    .y_valid(y_valid),
    .y(y),
    .y_point(y_point),
    .y_station(y_station),
    .y_set(y_set),
    .y_cfg_new(y_cfg_new),
    .y_moved(y_moved),
    .y_offset(y_offset),
    .y_ready(y_ready),
    .tmem_req(tmem_req),
    .tmem_write(tmem_write),
    .tmem_addr(tmem_addr),
    .tmem_wdata(tmem_wdata),
    .tmem_rdata(tmem_rdata),
    .tmem_rdata_valid(tmem_rdata_valid),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .track_done(track_done),
    .track_station(track_station),
    .track_move(track_move),
    .track_idle(track_idle),
    .sts_lock(sts_lock),
    .lock_change(lock_change)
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

  // TMEM MODEL
  // A request in cycle t returns its word with rdata_valid in cycle t + 2, as the memory slice does.
  logic [63:0] tmem [64];
  logic read_stage_valid = 1'b0;
  logic [5:0] read_stage_addr;

  always @(posedge clk) begin
    read_stage_valid <= tmem_req && !tmem_write;
    read_stage_addr <= tmem_addr;
    tmem_rdata_valid <= read_stage_valid;
    tmem_rdata <= read_stage_valid ? tmem[read_stage_addr] : {$urandom, $urandom};
    if (tmem_req && tmem_write)
      tmem[tmem_addr] <= tmem_wdata;
  end

  // REFERENCE MODEL
  // The tracker's integer algorithm written out step by step, with exact integers.
  typedef struct packed {
    longint pos;
    longint rate;
    int lock_count;
    bit locked;
    int group_count;
  } loop_state_t;

  typedef struct packed {
    logic [63:0] record;
    logic [1:0] move;
    logic [63:0] word;
    bit fetch;
    loop_state_t next;
    bit found;
    int cross_point;
    bit clamped;
    bit pred_wrapped;
    bit pos_saturated;
    bit rate_saturated;
  } outcome_t;

  loop_state_t ref_state [16];
  bit ref_valid [16];

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Y PATTERNS
  // The stream of the next pass, read by the reference and by the steering engine model.
  int yv [128];

  function automatic outcome_t reference(int station, bit set, bit cfg_new, int moved, longint offset, int point);
    outcome_t result;
    loop_state_t state;
    longint pos;
    longint pred;
    longint k;
    longint q;
    longint meas;
    longint e;
    longint rate;
    longint quality;
    longint toa;
    longint wide;
    int lock_count;
    int found_n;
    bit found;
    logic signed [16:0] pred17;

    result.fetch = ref_valid[station] && !cfg_new;
    state = ref_state[station];

    // Step 1: defaults, or the move taken off a stored pos
    // A pass from defaults already has its window at the moved offset, so it keeps the nominal pos.
    if (!ref_valid[station] || cfg_new) begin
      state.pos = longint'(point) * 128;
      state.rate = 0;
      state.lock_count = 0;
      state.locked = 0;
      state.group_count = 0;
      pos = state.pos;
    end else begin
      pos = state.pos - longint'(moved) * 128;
    end

    // Step 2: prediction in 17-bit signed arithmetic
    wide = pos + state.rate;
    pred17 = wide[16:0];
    pred = longint'(pred17);
    result.pred_wrapped = pred != wide;
    k = pred >>> 7;

    // Step 3: search k-1, k, k+1, k+2
    found = 0;
    found_n = 0;
    for (longint n = k - 1; n <= k + 2; n++) begin
      if (!found && n >= 1 && n <= 127 && yv[n-1] < 0 && yv[n] >= 0) begin
        found = 1;
        found_n = int'(n);
      end
    end

    // Step 4: update
    rate = state.rate;
    lock_count = 0;
    result.clamped = 0;
    if (found) begin
      q = (128 * longint'(-yv[found_n-1])) / longint'(yv[found_n] - yv[found_n-1]);
      if (q > 127) begin
        q = 127;
        result.clamped = 1;
      end
      meas = longint'(found_n - 1) * 128 + q;
      e = meas - pred;
      pos = pred + (e >>> 2);
      rate = rate + (e >>> 4);
      lock_count = abs64(e) < 64 ? (state.lock_count == 255 ? 255 : state.lock_count + 1) : 0;
    end else begin
      pos = pred;
    end
    result.pos_saturated = saturate16(pos) != pos;
    result.rate_saturated = saturate16(rate) != rate;
    pos = saturate16(pos);
    rate = saturate16(rate);

    // Step 5: move request
    if (pos - longint'(point) * 128 >= 128)
      result.move = 2'b01;
    else if (pos - longint'(point) * 128 <= -128)
      result.move = 2'b11;
    else
      result.move = 2'b00;

    // Step 6: count and record
    result.next.pos = pos;
    result.next.rate = rate;
    result.next.lock_count = lock_count;
    result.next.locked = lock_count >= 4;
    result.next.group_count = (state.group_count + 1) % 65536;
    toa = (offset * 128 + pos) & 64'hFF_FFFF;
    quality = 0;
    if (found) begin
      quality = abs64(longint'(yv[found_n-1])) + abs64(longint'(yv[found_n]));
      if (quality > 65535)
        quality = 65535;
    end
    result.record = {4'(station), set, result.next.locked, found, 1'b0, 16'(result.next.group_count),
                     24'(toa), 16'(quality)};
    result.word = {16'(pos), 16'(rate), 8'(lock_count), result.next.locked, 7'd0, 16'(result.next.group_count)};
    result.found = found;
    result.cross_point = found_n;
    return result;
  endfunction

  // A Loran pulse: 100 kHz carrier under the t^2 exp(-2t/65 us) envelope, sampled every 2.5 us from
  // the window start. Its standard zero crossing is 30 us after the pulse start.
  function automatic void loran_pulse(real start, real amplitude, int noise);
    real t;
    real value;
    for (int n = 0; n < 128; n++) begin
      t = (real'(n) - start) * 2.5;
      value = 0.0;
      if (t > 0.0)
        value = amplitude * (t / 65.0) * (t / 65.0) * $exp(2.0 - 2.0 * t / 65.0) * $sin(0.2 * 3.14159265358979 * t);
      if (noise > 0)
        value = value + real'(random_range(-noise, noise));
      if (value > 32767.0)
        value = 32767.0;
      if (value < -32768.0)
        value = -32768.0;
      yv[n] = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    end
  endfunction

  function automatic void flat(int value);
    for (int n = 0; n < 128; n++)
      yv[n] = value;
  endfunction

  function automatic void random_values();
    for (int n = 0; n < 128; n++) begin
      case (random_range(0, 5))
        0: yv[n] = -32768;
        1: yv[n] = 32767;
        2: yv[n] = 0;
        default: yv[n] = random_range(-32768, 32767);
      endcase
    end
  endfunction

  // A crossing between samples n-1 and n, with the given values, in an otherwise flat positive stream.
  function automatic void one_crossing(int n, int below, int above);
    for (int i = 0; i < 128; i++)
      yv[i] = 100;
    yv[n-1] = below;
    yv[n] = above;
  endfunction

  // PASS IN FLIGHT
  bit pass_active = 0;
  outcome_t expected;
  int expected_station;
  int reads_seen;
  int writes_seen;

  // COVERAGE OF THE SCENARIOS
  int passes = 0;
  int found_passes = 0;
  int lost_passes = 0;
  int locked_records = 0;
  int moves_up = 0;
  int moves_down = 0;
  int clamped_passes = 0;
  int first_point_hits = 0;
  int last_point_hits = 0;
  int wrapped_predictions = 0;
  int saturated_positions = 0;
  int saturated_rates = 0;
  int cfg_new_passes = 0;
  int fetches = 0;
  int aborted_passes = 0;
  int valid_clears = 0;
  int lock_changes = 0;
  int back_to_back = 0;

  // CHECKER
  // Inputs are driven 1 ns after the rising edge, so every value seen at the falling edge is the one
  // that the next rising edge samples.
  logic [15:0] model_locked = '0;
  logic model_sts_lock = 1'b0;
  logic model_lock_change = 1'b0;
  logic last_rx_clear = 1'b0;
  bit all_locked;

  always @(negedge clk) begin
    if (!rst_n) begin
      pass_active = 0;
      model_locked = '0;
      model_sts_lock = 1'b0;
      model_lock_change = 1'b0;
      for (int s = 0; s < 16; s++)
        ref_valid[s] = 0;
      if (y_ready !== 1'b0 || rec_valid !== 1'b0 || track_done !== 1'b0 || tmem_req !== 1'b0)
        error("an output is active during reset");
    end else begin
      // lock status, one register behind the station bits
      if (sts_lock !== model_sts_lock)
        error($sformatf("sts_lock = %b, expected %b", sts_lock, model_sts_lock));
      if (lock_change !== model_lock_change)
        error($sformatf("lock_change = %b, expected %b", lock_change, model_lock_change));
      if (lock_change)
        lock_changes++;
      all_locked = lock_mask != 0 && (model_locked & lock_mask) == lock_mask;
      model_lock_change = all_locked != model_sts_lock;
      model_sts_lock = all_locked;

      if ((rx_clear || last_rx_clear) && y_ready)
        error("y_ready is high during a receive-path reset");
      if (last_rx_clear && (tmem_req || rec_valid))
        error("tmem request or record in the cycle after a receive-path reset");

      // tmem accesses
      if (tmem_req && !tmem_write) begin
        if (!pass_active || !expected.fetch || reads_seen != 0 || writes_seen != 0)
          error($sformatf("unexpected tmem read of word %0d", tmem_addr));
        else if (tmem_addr != 6'(4 * expected_station))
          error($sformatf("tmem read of word %0d, expected %0d", tmem_addr, 4 * expected_station));
        reads_seen++;
      end
      if (tmem_req && tmem_write) begin
        if (!pass_active || writes_seen > 3)
          error($sformatf("unexpected tmem write of word %0d", tmem_addr));
        else if (tmem_addr != 6'(4 * expected_station + writes_seen))
          error($sformatf("tmem write of word %0d, expected %0d", tmem_addr, 4 * expected_station + writes_seen));
        else if (tmem_wdata !== (writes_seen == 0 ? expected.word : 64'd0))
          error($sformatf("tmem word %0d written %016h, expected %016h", tmem_addr, tmem_wdata,
                          writes_seen == 0 ? expected.word : 64'd0));
        writes_seen++;
      end

      // record and done
      if (rec_valid !== track_done)
        error("rec_valid and track_done differ");
      if (rec_valid) begin
        if (!pass_active) begin
          error($sformatf("record %016h without a pass", rec_data));
        end else begin
          if (rec_data !== expected.record)
            error($sformatf("record %016h, expected %016h", rec_data, expected.record));
          if (track_station !== 4'(expected_station))
            error($sformatf("track_station %0d, expected %0d", track_station, expected_station));
          if (track_move !== expected.move)
            error($sformatf("track_move %b, expected %b", track_move, expected.move));
          if (writes_seen != 4)
            error($sformatf("%0d tmem writes before the record, expected 4", writes_seen));
          if (reads_seen != int'(expected.fetch))
            error($sformatf("%0d tmem reads, expected %0d", reads_seen, expected.fetch));
          ref_state[expected_station] = expected.next;
          ref_valid[expected_station] = 1;
          passes++;
          if (expected.found)
            found_passes++;
          else
            lost_passes++;
          if (expected.next.locked)
            locked_records++;
          if (expected.move == 2'b01)
            moves_up++;
          if (expected.move == 2'b11)
            moves_down++;
          if (expected.clamped)
            clamped_passes++;
          if (expected.found && expected.cross_point == 1)
            first_point_hits++;
          if (expected.found && expected.cross_point == 127)
            last_point_hits++;
          if (expected.pred_wrapped)
            wrapped_predictions++;
          if (expected.pos_saturated)
            saturated_positions++;
          if (expected.rate_saturated)
            saturated_rates++;
          fetches += int'(expected.fetch);
        end
        pass_active = 0;
      end

      // station bits as the next edge leaves them
      if (rx_clear || mb_clear_valid) begin
        model_locked = '0;
        for (int s = 0; s < 16; s++)
          ref_valid[s] = 0;
        if (pass_active)
          aborted_passes++;
        pass_active = 0;
      end else if (rec_valid) begin
        model_locked[expected_station] = expected.next.locked;
      end
      last_rx_clear = rx_clear;
    end
  end

  // STEERING ENGINE MODEL
  int gap_percent = 0;
  int abort_cycle = -1;          // cycle of the stream at which rx_clear is raised
  int abort_length = 1;
  bit last_pass_aborted = 0;

  task automatic pulse_rx_clear(int length);
    rx_clear = 1'b1;
    repeat (length) begin
      @(posedge clk);
      #1;
    end
    rx_clear = 1'b0;
  endtask

  // Presents y[0] until y_ready takes it, then streams the rest with random gaps.
  task automatic run_pass(int station, bit set, bit cfg_new, int moved, int offset);
    int cycle;
    int point;
    y_valid = 1'b1;
    y_point = 7'd0;
    y = 16'(yv[0]);
    y_station = 4'(station);
    y_set = set;
    y_cfg_new = cfg_new;
    y_moved = 2'(moved);
    y_offset = 17'(offset);
    while (!y_ready) begin
      @(posedge clk);
      #1;
    end
    expected = reference(station, set, cfg_new, moved, longint'(offset), int'(track_point));
    expected_station = station;
    reads_seen = 0;
    writes_seen = 0;
    pass_active = 1;
    if (cfg_new)
      cfg_new_passes++;
    last_pass_aborted = 0;
    point = 1;
    cycle = 0;
    while (point < 128) begin
      @(posedge clk);
      #1;
      cycle++;
      if (cycle == abort_cycle) begin
        y_valid = 1'b0;
        last_pass_aborted = 1;
        pulse_rx_clear(abort_length);
        abort_cycle = -1;
        return;
      end
      if (random_range(0, 99) < gap_percent) begin
        y_valid = 1'b0;
      end else begin
        y_valid = 1'b1;
        y_point = 7'(point);
        y = 16'(yv[point]);
        point++;
      end
    end
    @(posedge clk);
    #1;
    y_valid = 1'b0;
    abort_cycle = -1;
  endtask

  // Overwrites a valid station's stored state, so that states the loop rarely reaches are tested too.
  task automatic inject(int station_number, longint pos, longint rate, int lock_count, int group_count);
    loop_state_t state;
    state.pos = pos;
    state.rate = rate;
    state.lock_count = lock_count;
    state.locked = lock_count >= 4;
    state.group_count = group_count;
    ref_state[station_number] = state;
    tmem[4 * station_number] = {16'(pos), 16'(rate), 8'(lock_count), state.locked, 7'd0, 16'(group_count)};
  endtask

  // A crossing at a random candidate of the window that the stored state predicts, if any is inside 1..127.
  task automatic crossing_near_prediction(int station_number, int moved_value);
    longint wide;
    longint k;
    int low;
    int high;
    logic signed [16:0] pred17;
    loop_state_t state;
    state = ref_state[station_number];
    if (ref_valid[station_number])
      wide = state.pos - longint'(moved_value) * 128 + state.rate;
    else
      wide = longint'(track_point) * 128;
    pred17 = wide[16:0];
    k = longint'(pred17) >>> 7;
    low = k - 1 < 1 ? 1 : int'(k - 1);
    high = k + 2 > 127 ? 127 : int'(k + 2);
    if (low <= high)
      one_crossing(random_range(low, high), -random_range(1, 32768), random_range(0, 32767));
    else
      random_values();
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (pass_active || !track_idle) begin
      @(posedge clk);
      #1;
      guard++;
      if (guard > 2000) begin
        error("pass does not finish");
        return;
      end
    end
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    repeat (3) begin
      @(posedge clk);
      #1;
    end
    rst_n = 1'b1;
  endtask

  // SCENARIOS
  real start;
  real truth;
  int offset;
  int moved;
  int station;
  int pass_count;
  longint toa;
  longint difference;
  int seed;
  int locked_at;

  // One station followed through drifting pulses; the window follows the requested moves.
  task automatic drift(int station_number, real step, int count, int amplitude);
    start = 0.3;
    offset = 5000;
    moved = 0;
    locked_at = -1;
    for (int i = 0; i < count; i++) begin
      loran_pulse(start, real'(amplitude), 40);
      run_pass(station_number, i[0], i == 0, moved, offset);
      wait_idle();
      if (expected.next.locked && locked_at < 0)
        locked_at = i;
      truth = real'(offset) * 128.0 + (start + 12.0) * 128.0;
      toa = longint'(rec_data[39:16]);
      difference = toa - longint'(truth);
      if (expected.next.locked && (difference > 96 || difference < -96))
        error($sformatf("locked TOA %0d is %0d from the pulse's crossing", toa, difference));
      moved = 0;
      if (track_move == 2'b01) begin
        moved = 1;
        offset++;
        start -= 1.0;
      end else if (track_move == 2'b11) begin
        moved = -1;
        offset--;
        start += 1.0;
      end
      start += step;
      repeat (random_range(0, 20)) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  // A pulse held 13.02 samples (or 10.98) into the window pulls pos until the tracker moves the offset.
  // The host then writes another register, so the next group starts from defaults with the move
  // carried, and its crossing sits 0.02 sample from the nominal point of the moved window.
  task automatic move_then_defaults(int station_number, int direction);
    int count;
    longint pos;
    longint reference_toa;
    longint reference_difference;
    start = direction > 0 ? 1.02 : -1.02;
    offset = 3000;
    count = 0;
    do begin
      loran_pulse(start, 15000.0, 20);
      run_pass(station_number, count[0], count == 0, 0, offset);
      wait_idle();
      count++;
    end while (track_move == 2'b00 && count < 12);
    if (track_move !== 2'(direction)) begin
      error($sformatf("move %b after %0d passes, expected %b", track_move, count, 2'(direction)));
      return;
    end

    offset += direction;
    start -= real'(direction);
    loran_pulse(start, 15000.0, 20);
    run_pass(station_number, count[0], 1'b1, direction, offset);
    wait_idle();
    truth = (real'(offset) + start + 12.0) * 128.0;
    toa = longint'(rec_data[39:16]);
    pos = longint'($signed(tmem[4 * station_number][63:48]));
    difference = toa - longint'(truth);
    reference_toa = longint'(expected.record[39:16]);
    reference_difference = reference_toa - longint'(truth);
    $display("move %0d then defaults: TOA %0d, %0d from the crossing (reference %0d)", direction, toa, difference,
             reference_difference);
    if (toa != longint'(offset) * 128 + pos)
      error($sformatf("TOA %0d is not the moved offset %0d times 128 plus pos %0d", toa, offset, pos));
    if (difference > 13 || difference < -13)
      error($sformatf("TOA %0d is %0d from the crossing after a move and a pass from defaults", toa, difference));
    if (reference_difference > 13 || reference_difference < -13)
      error($sformatf("reference TOA %0d is %0d from the crossing after a move and a pass from defaults",
                      reference_toa, reference_difference));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 64; i++)
      tmem[i] = {$urandom, $urandom};

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Lock after four good groups
    lock_mask = 16'h0020;
    track_point = 7'd12;
    gap_percent = 0;
    for (int i = 0; i < 6; i++) begin
      loran_pulse(0.3, 20000.0, 20);
      run_pass(5, 1'b0, 1'b0, 0, 1000);
      wait_idle();
      if (expected.next.locked != (i >= 3))
        error($sformatf("pass %0d: reference locked = %0d, the scenario expects lock from the fourth group", i,
                        expected.next.locked));
    end
    repeat (3) @(posedge clk);
    #1;
    if (!sts_lock)
      error("sts_lock low with the only masked station locked");

    // Drift both ways, with stalls in the stream
    gap_percent = 30;
    drift(6, 0.15, 40, 15000);
    if (locked_at < 0 || locked_at > 6)
      error($sformatf("drifting station locked at pass %0d", locked_at));
    drift(7, -0.17, 40, 9000);

    // A move, then a group from defaults that carries it
    gap_percent = 0;
    move_then_defaults(12, 1);
    move_then_defaults(13, -1);

    // No crossing in the window: flat and empty streams lose the lock
    gap_percent = 0;
    flat(0);
    run_pass(5, 1'b1, 1'b0, 0, 1000);
    wait_idle();
    flat(-300);
    run_pass(5, 1'b0, 1'b0, 0, 1000);
    wait_idle();

    // Window edges: n = 1, n = 127 and the clamp of q at y[n] = 0
    track_point = 7'd0;
    one_crossing(1, -5000, 7);
    run_pass(8, 1'b0, 1'b1, 0, 7);
    wait_idle();
    track_point = 7'd127;
    one_crossing(127, -32768, 32767);
    run_pass(9, 1'b1, 1'b1, 0, 131071);
    wait_idle();
    track_point = 7'd1;
    one_crossing(1, -1, 0);
    run_pass(10, 1'b0, 1'b1, 0, 3);
    wait_idle();
    run_pass(10, 1'b1, 1'b0, -1, 4);
    wait_idle();

    // Runaway loop: a crossing always at k + 2 drives pos and rate to saturation and wraps the prediction
    track_point = 7'd60;
    gap_percent = 10;
    for (int i = 0; i < 120; i++) begin
      longint pred_now;
      longint k_now;
      loop_state_t state;
      state = ref_state[11];
      if (!ref_valid[11] || i == 0)
        state.pos = 60 * 128;
      if (!ref_valid[11] || i == 0)
        state.rate = 0;
      pred_now = state.pos + state.rate;
      pred_now = longint'(17'(pred_now));
      if (pred_now >= 65536)
        pred_now -= 131072;
      k_now = pred_now >>> 7;
      if (k_now + 2 >= 1 && k_now + 2 <= 127)
        one_crossing(int'(k_now + 2), -random_range(1, 32768), random_range(0, 32767));
      else
        flat(50);
      run_pass(11, 1'b0, i == 0, 0, random_range(0, 131071));
      wait_idle();
    end

    // Receive-path reset in every cycle of a pass, then a pass in the first cycle after it
    track_point = 7'd12;
    gap_percent = 0;
    for (int cycle = 1; cycle < 40; cycle++) begin
      loran_pulse(0.4, 12000.0, 10);
      run_pass(4, 1'b0, 1'b0, 0, 200);
      wait_idle();
      abort_cycle = cycle;
      abort_length = cycle % 3 + 1;
      run_pass(4, 1'b1, 1'b0, 0, 200);
      wait_idle();
    end

    // Stored states at the limits: saturation of pos and rate, and the 17-bit wrap of the prediction
    gap_percent = 0;
    track_point = 7'd12;
    for (int i = 0; i < 260; i++) begin
      longint pos;
      longint rate;
      int moved_value;
      station = random_range(0, 15);
      if (!ref_valid[station]) begin
        flat(1);
        run_pass(station, 1'b0, 1'b1, 0, 0);
        wait_idle();
      end
      moved_value = random_range(-1, 1);
      case (i)
        0: begin
          pos = -32768;
          rate = 32767;
          moved_value = 0;
        end
        1: begin
          pos = 32767;
          rate = -32768;
          moved_value = -1;
        end
        2: begin
          pos = 32767;
          rate = 32767;
          moved_value = -1;
        end
        3: begin
          pos = -32768;
          rate = -32768;
          moved_value = 1;
        end
        default: begin
          pos = random_range(0, 2) == 0 ? (random_range(0, 1) == 0 ? -32768 : 32767) : random_range(-32768, 32767);
          rate = random_range(0, 2) == 0 ? (random_range(0, 1) == 0 ? -32768 : 32767) : random_range(-600, 600);
        end
      endcase
      inject(station, pos, rate, random_range(0, 3) == 0 ? 255 : random_range(0, 255),
             random_range(0, 3) == 0 ? 65535 : random_range(0, 65535));
      if (i < 4)
        one_crossing(1, i == 0 ? -20000 : -100, 20000);
      else
        crossing_near_prediction(station, moved_value);
      run_pass(station, random_range(0, 1) == 1, 1'b0, moved_value, random_range(0, 131071));
      wait_idle();
    end

    // Random stations, attributes, values, stalls, clears and resets
    for (int i = 0; i < 700; i++) begin
      station = random_range(0, 15);
      gap_percent = random_range(0, 3) == 0 ? 0 : random_range(0, 60);
      if (random_range(0, 9) == 0) begin
        wait_idle();
        track_point = 7'(random_range(0, 127));
      end
      if (random_range(0, 5) == 0)
        lock_mask = 16'(random32());
      case (random_range(0, 3))
        0: random_values();
        1: flat(random_range(-2, 2));
        default: loran_pulse(real'(random_range(-400, 400)) / 100.0 + real'(int'(track_point) - 12),
                             real'(random_range(500, 32000)), random_range(0, 500));
      endcase
      if (random_range(0, 24) == 0) begin
        abort_cycle = random_range(1, 300);
        abort_length = random_range(1, 3);
      end
      run_pass(station, random_range(0, 1) == 1, random_range(0, 9) == 0, random_range(-1, 1),
               random_range(0, 131071));
      if (last_pass_aborted) begin
        // a new pass in the first cycle after the clear ends
        continue;
      end
      if (random_range(0, 2) != 0)
        back_to_back++;
      else
        wait_idle();
      if (random_range(0, 39) == 0) begin
        wait_idle();
        mb_clear_valid = 1'b1;
        @(posedge clk);
        #1;
        mb_clear_valid = 1'b0;
        valid_clears++;
      end
      if (random_range(0, 99) == 0) begin
        // reset in mid-traffic, then a pass offered in the first cycle after it
        reset_pulse();
      end
    end
    wait_idle();
    repeat (10) @(posedge clk);

    $display("passes %0d found %0d lost %0d locked %0d moves +1 %0d -1 %0d", passes, found_passes, lost_passes,
             locked_records, moves_up, moves_down);
    $display("clamped %0d n=1 %0d n=127 %0d wrapped %0d pos saturated %0d rate saturated %0d", clamped_passes,
             first_point_hits, last_point_hits, wrapped_predictions, saturated_positions, saturated_rates);
    $display("cfg_new %0d fetches %0d aborted %0d valid clears %0d lock changes %0d back to back %0d",
             cfg_new_passes, fetches, aborted_passes, valid_clears, lock_changes, back_to_back);
    if (found_passes == 0 || lost_passes == 0 || locked_records == 0 || moves_up == 0 || moves_down == 0
        || clamped_passes == 0 || first_point_hits == 0 || last_point_hits == 0 || wrapped_predictions == 0
        || saturated_positions == 0 || saturated_rates == 0 || cfg_new_passes == 0 || fetches == 0
        || aborted_passes == 0 || valid_clears == 0 || lock_changes == 0)
      error("a scenario was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
