  // MODEL CASES
  // Stations that sent a record have passed the engine, so their valid bits are set; no other
  // station has (cases without writes during the stream).
  task automatic check_station_valid(input string name);
    logic [31:0] status;
    logic [15:0] seen;
    seen = '0;
    for (int i = 0; i < u_out.record_count; i++)
      seen[u_out.records[i][63:60]] = 1'b1;
    read_register(REG_STATUS, status);
    check($sformatf("case %s STATUS.STATION_VALID against the stations that sent records", name), status[31:16],
          seen);
  endtask

  task automatic run_model_case(input string name, output logic [31:0] overflow_count, output logic [31:0] skip_count);
    load_case(name);
    start_chip();
    lock_checking = 1'b1;
    play_case(1'b1, 0);
    finish_case(name);
    case_register_checks(name, overflow_count, skip_count);
  endtask

  task automatic test_model_case(input string name);
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    run_model_case(name, overflow_count, skip_count);
    if (name != "cfg_midgroup")
      check_station_valid(name);
  endtask

  task automatic test_overlap9();
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    run_model_case("overlap9", overflow_count, skip_count);
    check_station_valid("overlap9");
    if (overflow_count == 0)
      error("case overlap9: OVERFLOW_COUNT is 0 after a ninth overlapping window");
  endtask

  task automatic test_queue_race();
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    run_model_case("queue_race", overflow_count, skip_count);
    check_station_valid("queue_race");
    if (skip_count == 0)
      error("case queue_race: SKIP_COUNT is 0 after a group that started while its station was queued");
  endtask

  // WORKLOAD
  // STACK_CYCLES is read every 150 us during the stream: it holds the largest time so far, so it
  // never falls.
  logic [31:0] stack_cycles_seen = '0;

  task automatic watch_stack_cycles();
    logic [31:0] data;
    while (!u_adc.stream_done) begin
      #(1.5e5);
      read_register(REG_STACK_CYCLES, data);
      if (data < stack_cycles_seen)
        error($sformatf("STACK_CYCLES fell from %0d to %0d; it holds the largest value since the reset",
                        stack_cycles_seen, data));
      stack_cycles_seen = data;
    end
  endtask

  task automatic test_workload();
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    logic [31:0] stack_cycles;
    load_case("workload");
    start_chip();
    lock_checking = 1'b1;
    play_case(1'b1, 0);
    watch_stack_cycles();
    finish_case("workload");
    case_register_checks("workload", overflow_count, skip_count);
    check_station_valid("workload");
    read_register(REG_STACK_CYCLES, stack_cycles);
    if (stack_cycles < stack_cycles_seen)
      error($sformatf("STACK_CYCLES fell from %0d to %0d at the end", stack_cycles_seen, stack_cycles));
    $display("FIGURE stack_cycles %0d", stack_cycles[15:0]);
    if (stack_cycles[15:0] == 0 || stack_cycles[15:0] > SAMPLE_CYCLES)
      error($sformatf("STACK_CYCLES = %0d; a sample's updates must end within the %0d cycles to the next sample",
                      stack_cycles[15:0], SAMPLE_CYCLES));
    check("STACK_CYCLES upper bits", stack_cycles[31:16], 0);
    station_pass_figure();
    $display("FIGURE multipliers %0d", STEER_MULTIPLIERS);

    // The 1PPS counter past bit 19
    wait_cycles((longint'(1) << 19) + 2000 - (cycle - release_cycle));
    check_pps_count("workload, 2^19 cycles after the reset");
  endtask

  // MBIST
  task automatic mbist_start(input logic [31:0] control, output realtime start_time);
    write_register(REG_MBIST_CTRL, control | 32'h1);
    start_time = u_spi.last_edge_time;
  endtask

  task automatic mbist_wait_irq(input realtime start_time, output longint cycles);
    fork
      wait (sts_irq === 1'b1);
      wait_cycles(3 * MBIST_LIMIT);
    join_any
    if (sts_irq !== 1'b1)
      error($sformatf("sts_irq did not rise within %0d cycles of START", 3 * MBIST_LIMIT));
    cycles = longint'(($realtime - start_time) / period_ns);
    if (cycles < MARCH_OPERATIONS)
      error($sformatf("MBIST done after %0d cycles, fewer than the %0d operations of March C- on 256 addresses",
                      cycles, MARCH_OPERATIONS));
  endtask

  task automatic mbist_results(input string what, input logic [9:0] fails);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    check($sformatf("%s: STATUS.MBIST_BUSY", what), status[0], 0);
    check($sformatf("%s: STATUS.MBIST_DONE", what), status[1], 1);
    check($sformatf("%s: STATUS.MBIST_PASS", what), status[2], fails == 0);
    expect_register(REG_MBIST_FAIL, {22'h0, fails}, what);
  endtask

  task automatic test_mbist();
    realtime start_time;
    longint cycles;
    longint clean_cycles;
    logic [31:0] data;
    int order [11];
    start_chip();
    write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_MBIST_DONE);
    expect_register(REG_STATUS, 32'h0, "STATUS before any MBIST run");

    // Clean run, with accesses served while it is busy
    mbist_start(32'h0, start_time);
    read_register(REG_STATUS, data);
    check("STATUS.MBIST_BUSY during a run", data[0], 1);
    check("STATUS.MBIST_DONE during the first run", data[1], 0);
    expect_register(REG_LOCK_MASK, 32'h0, "LOCK_MASK read during MBIST");
    mbist_wait_irq(start_time, cycles);
    clean_cycles = cycles;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > MBIST_LIMIT)
      error($sformatf("MBIST took %0d cycles, the limit is %0d", cycles, MBIST_LIMIT));
    mbist_results("clean MBIST run", 10'h000);
    expect_register(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a run (START reads 0)");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_MBIST_DONE, "IRQ_STATUS after a run");

    // W1C: other bits leave MBIST_DONE alone
    clear_irq(32'hFFFF_FFF7);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_MBIST_DONE, "IRQ_STATUS after writing 1 to the other bits");
    check("sts_irq with MBIST_DONE set and enabled", sts_irq, 1);
    clear_irq(32'h1 << IRQ_MBIST_DONE);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing MBIST_DONE");
    check("sts_irq after clearing", sts_irq, 0);

    // Masked interrupt: the status bit sets, sts_irq stays low until the bit is enabled
    write_register(REG_IRQ_ENABLE, 32'h17);
    mbist_start(32'h0, start_time);
    wait_cycles(MBIST_LIMIT + 200);
    check("sts_irq with MBIST_DONE masked", sts_irq, 0);
    mbist_results("masked MBIST run", 10'h000);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_MBIST_DONE, "IRQ_STATUS after a masked run");
    write_register(REG_IRQ_ENABLE, 32'h1F);
    wait_cycles(8);
    check("sts_irq once MBIST_DONE is enabled", sts_irq, 1);
    clear_irq(32'h1F);
    wait_cycles(8);
    check("sts_irq after clearing every bit", sts_irq, 0);

    // Injected fault on each macro in turn, in a random order; select 15 names no macro
    for (int i = 0; i < macros; i++)
      order[i] = i;
    for (int i = 9; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    order[10] = 15;
    for (int i = 0; i < macros + 1; i++) begin
      logic [31:0] control;
      logic [9:0] fails;
      control = (32'(order[i]) << 4) | 32'h2;
      fails = order[i] < 10 ? 10'(1 << order[i]) : 10'h000;
      mbist_start(control, start_time);
      mbist_wait_irq(start_time, cycles);
      mbist_results($sformatf("MBIST with INJECT on macro %0d", order[i]), fails);
      expect_register(REG_MBIST_CTRL, control, "MBIST_CTRL with INJECT");
      clear_irq(32'h1 << IRQ_MBIST_DONE);
    end

    // A second START during a run is ignored, so DONE comes as if it were never written
    mbist_start(32'h0, start_time);
    write_register(REG_MBIST_CTRL, 32'h1);
    mbist_wait_irq(start_time, cycles);
    if (cycles > clean_cycles + 3 || cycles < clean_cycles - 3)
      error($sformatf("MBIST with a second START while busy took %0d cycles, a clean run %0d", cycles, clean_cycles));
    mbist_results("MBIST with a second START", 10'h000);
    clear_irq(32'h1F);

    // The receive path after MBIST, with every macro holding the March background
    mbist_replay(short_case);
  endtask

  // A model case played without a reset, after MBIST has left its background in every word.
  task automatic mbist_replay(input string name);
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    load_case(name);
    write_register(REG_MBIST_CTRL, 32'h0);
    lock_checking = 1'b1;
    play_case(1'b1, short_pairs);
    finish_case({name, " after MBIST"});
    mbist_results({name, " after MBIST"}, 10'h000);
    clear_irq(32'h1 << IRQ_MBIST_DONE);
    case_register_checks_after_mbist(name, overflow_count, skip_count);
  endtask

  task automatic case_register_checks_after_mbist(input string name, output logic [31:0] overflow_count,
                                                  output logic [31:0] skip_count);
    logic [31:0] irq_status;
    logic [31:0] drop_count;
    read_register(REG_OVERFLOW_COUNT, overflow_count);
    read_register(REG_SKIP_COUNT, skip_count);
    read_register(REG_DROP_COUNT, drop_count);
    read_register(REG_IRQ_STATUS, irq_status);
    check($sformatf("case %s DROP_COUNT", name), drop_count, 0);
    check($sformatf("case %s IRQ_STATUS.OVERFLOW against OVERFLOW_COUNT", name), irq_status[IRQ_OVERFLOW],
          overflow_count != 0);
    check($sformatf("case %s IRQ_STATUS.SKIP against SKIP_COUNT", name), irq_status[IRQ_SKIP], skip_count != 0);
    check($sformatf("case %s sts_lock against the records' locked bits", name), sts_lock, lock_prediction());
  endtask

  // MBIST IN MID-TRAFFIC
  // START lands while windows of every bank are open. The records up to then, and those of passes
  // that drain after it, match the model's run without MBIST; groups open or queued then are
  // abandoned, and every station starts again from defaults at a later group: its first record
  // counts group 1, is not locked and lies within half a sample of its nominal crossing.
  task automatic test_mbist_traffic();
    realtime start_time;
    longint cycles;
    int sent_before;
    int matched;
    int target_pair;
    int last_end;
    logic [15:0] resumed;
    logic [31:0] data;
    logic [31:0] track_point;
    load_case(traffic_case);
    start_chip();
    lock_checking = 1'b0;

    // The stream ends once every station has had a group after the run
    target_pair = mbist_pair(u_adc.count);
    last_end = target_pair / 10;
    for (int s = 0; s < stations; s++)
      if (case_stations[s] && group_end_after(s, target_pair / 10 + 12) > last_end)
        last_end = group_end_after(s, target_pair / 10 + 12);
    play_case(1'b1, (last_end + 4) * 10 + 10);
    note($sformatf("MBIST START at ADC pair %0d (decimated sample %0d)", target_pair, target_pair / 10));

    // Hold the START frame before its last edge until the stream reaches the chosen pair
    u_spi.hold_edge = 48;
    fork
      mbist_start(32'h0, start_time);
      begin
        wait (u_adc.next_pair >= target_pair);
        u_out.compare_paused = 1'b1;
        sent_before = u_out.record_count;
        u_spi.hold_release = 1'b1;
      end
    join
    mbist_wait_irq(start_time, cycles);
    note($sformatf("MBIST in traffic took %0d cycles", cycles));
    if (cycles > MBIST_LIMIT)
      error($sformatf("MBIST in traffic took %0d cycles, the limit is %0d", cycles, MBIST_LIMIT));
    mbist_results("MBIST in traffic", 10'h000);
    read_register(REG_STATUS, data);
    check("STATUS.STATION_VALID after MBIST", data[31:16], 0);
    clear_irq(32'h1 << IRQ_MBIST_DONE);

    wait_stream_end();
    wait_cycles(15000);
    matched = 0;
    while (matched < u_out.record_count && matched < expected_records.size()
           && u_out.records[matched] === expected_records[matched])
      matched++;
    if (matched < sent_before)
      error($sformatf("record %0d, sent before MBIST: expected %016h, seen %016h", matched, expected_records[matched],
                      u_out.records[matched]));

    // After the run
    track_point = 12;
    for (int i = 0; i < initial_count; i++)
      if (regs_list[i][39:32] == REG_CTRL)
        track_point = {25'h0, regs_list[i][22:16]};
    resumed = '0;
    for (int i = matched; i < u_out.record_count; i++) begin
      logic [63:0] record;
      logic [3:0] station;
      logic [23:0] nominal;
      logic [23:0] distance;
      record = u_out.records[i];
      station = record[63:60];
      if (!case_stations[station])
        error($sformatf("record from station %0d, which the case does not enable: %s", station, record_text(record)));
      if (!resumed[station]) begin
        resumed[station] = 1'b1;
        nominal = 24'((station_offset(station) + track_point) * 128);
        distance = record[39:16] - nominal;
        if (record[55:40] != 16'd1 || record[58] != 1'b0)
          error($sformatf("first record of station %0d after MBIST does not start from defaults: %s", station,
                          record_text(record)));
        if (distance > 24'd64 && distance < 24'hFF_FFC0)
          error($sformatf("first record of station %0d after MBIST: toa 0x%06h, expected within 64 of 0x%06h", station,
                          record[39:16], nominal));
      end
    end
    if (resumed != case_stations)
      error($sformatf("after MBIST stations 0x%04h sent records, expected all of 0x%04h", resumed, case_stations));
    note($sformatf("gap: %0d records before START, %0d matching the run without MBIST, %0d after, %0d in the model's run without MBIST",
                   sent_before, matched, u_out.record_count - matched, expected_records.size()));
    if (u_out.record_count > matched && matched > 0)
      note($sformatf("gap: %0d cycles between the last matching record and the first after MBIST",
                     u_out.start_cycles[matched] - u_out.start_cycles[matched - 1]));
  endtask

  function automatic int station_offset(input int station);
    int offset;
    offset = 0;
    for (int i = 0; i < initial_count; i++)
      if (regs_list[i][39:32] == REG_STATION + 8'(8 * station + 2))
        offset = int'(regs_list[i][16:0]);
    return offset;
  endfunction

  // The ADC pair at which the most windows are open, preferring one where the engine is busy with
  // groups that ended just before; from the case's own configuration (offsets as written: tracker
  // moves shift a window by a few samples only), within the first two thirds of the stream so that
  // groups follow the MBIST run.
  function automatic int mbist_pair(input int pairs);
    int best;
    int best_score;
    best = pairs / 20;
    best_score = -1;
    for (int sample = 140; sample < (pairs / 10) * 2 / 3; sample += 2) begin
      int score;
      bit engine_busy;
      score = 0;
      engine_busy = 1'b0;
      for (int s = 0; s < stations; s++) begin
        if (case_stations[s] && window_open(s, sample))
          score += 2;
        for (int back = 2; back <= 12; back++)
          if (case_stations[s] && sample - back - group_length(s) >= 0 && group_starts(s, sample - back - group_length(s)))
            engine_busy = 1'b1;
      end
      score += int'(engine_busy);
      if (score > best_score) begin
        best_score = score;
        best = sample;
      end
    end
    note($sformatf("%0d windows open at decimated sample %0d, engine %s", best_score / 2, best,
                   best_score % 2 ? "busy" : "idle"));
    return best * 10 + 5;
  endfunction

  // Inside a window, away from both ends by 8 points.
  function automatic bit window_open(input int station, input int sample);
    for (int j = 0; j < case_pulses[station]; j++) begin
      int start;
      start = sample - 8 - case_window[station][j];
      for (int back = 0; back < 112; back++)
        if (start - back >= 0 && group_starts(station, start - back))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // SPI AND REGISTERS
  task automatic test_spi();
    logic [31:0] data;
    logic [31:0] second;
    longint release_cycle;
    longint before_cycle;

    // First frame after sys_rst_n is a write, started in the first cycle after the release
    u_adc.run_quiet();
    sys_rst_n = 1'b0;
    #(1000.0);
    @(posedge sys_clk);
    #(1.0);
    sys_rst_n = 1'b1;
    write_register(REG_LOCK_MASK, 32'h0000_A5C3);
    expect_register(REG_LOCK_MASK, 32'h0000_A5C3, "write in the first frame after sys_rst_n");

    // First frame after sys_rst_n is a read
    sys_rst_n = 1'b0;
    host_reset();
    #(1000.0);
    @(posedge sys_clk);
    #(1.0);
    sys_rst_n = 1'b1;
    release_cycle = cycle;
    expect_register(REG_ID, CHIP_ID, "read in the first frame after sys_rst_n");
    reset_values();

    // 1PPS counter: cycles since the release, then at a short period
    before_cycle = cycle;
    read_register(REG_PPS_COUNT, data);
    if (longint'(data) < before_cycle - release_cycle || longint'(data) > cycle - release_cycle)
      error($sformatf("PPS_COUNT = %0d, expected between %0d and %0d cycles after the reset", data,
                      before_cycle - release_cycle, cycle - release_cycle));
    write_register(REG_PPS_PERIOD, 32'd4999);
    wait_cycles(20000);
    read_register(REG_PPS_COUNT, data);
    before_cycle = cycle;
    wait_cycles(7777);
    read_register(REG_PPS_COUNT, second);
    if (data > 4999 || second > 4999)
      error($sformatf("PPS_COUNT reads %0d and %0d with PPS_PERIOD 4999", data, second));
    else if ((longint'(second) - longint'(data) + 10000 - (cycle - before_cycle) % 5000) % 5000 > 2
             && (longint'(second) - longint'(data) + 10000 - (cycle - before_cycle) % 5000) % 5000 < 4998)
      error($sformatf("PPS_COUNT went from %0d to %0d in %0d cycles, period 5000", data, second, cycle - before_cycle));
    check("sts_pps with a period shorter than its pulse", sts_pps, 1);
    write_register(REG_PPS_PERIOD, PPS_PERIOD_RESET);

    register_access();
    station_registers();
    back_to_back();
    cut_frames();
    long_frames();
    frames_in_reset();
  endtask

  task automatic reset_values();
    logic [31:0] data;
    expect_register(REG_CTRL, CTRL_RESET, "CTRL reset value");
    expect_register(REG_STATUS, 32'h0, "STATUS reset value");
    expect_register(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL reset value");
    expect_register(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL reset value");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(REG_OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT reset value");
    expect_register(REG_SKIP_COUNT, 32'h0, "SKIP_COUNT reset value");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT reset value");
    expect_register(REG_PPS_PERIOD, PPS_PERIOD_RESET, "PPS_PERIOD reset value");
    expect_register(REG_LOCK_MASK, 32'h0, "LOCK_MASK reset value");
    expect_register(REG_STACK_CYCLES, 32'h0, "STACK_CYCLES reset value");
    for (int s = 0; s < stations; s++) begin
      logic [7:0] base;
      base = REG_STATION + 8'(8 * s);
      expect_register(base, CFG_RESET, $sformatf("ST_CFG %0d reset value", s));
      if (s % 5 != 0)
        continue;
      expect_register(base + 8'd1, GRI_RESET, $sformatf("ST_GRI %0d reset value", s));
      expect_register(base + 8'd2, 32'h0, $sformatf("ST_OFFSET %0d reset value", s));
      expect_register(base + 8'd3, SPACING_RESET, $sformatf("ST_SPACING %0d reset value", s));
      expect_register(base + 8'd4, CONSTRAINT_NS_RESET, $sformatf("ST_CONSTRAINT_NS %0d reset value", s));
      expect_register(base + 8'd5, 32'h0, $sformatf("ST_CONSTRAINT_EW %0d reset value", s));
    end
    expect_register(REG_STATION + 8'd6, 32'h0, "reserved station word 6");
    expect_register(REG_STATION + 8'd127, 32'h0, "reserved station word 127");
    for (int i = 0; i < unlisted_count; i++)
      expect_register(UNLISTED[i], 32'h0, $sformatf("unlisted address 0x%02h", UNLISTED[i]));
  endtask

  task automatic register_access();
    // Read-only registers and unlisted addresses take no write
    write_register(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < unlisted_count; i++)
      write_register(UNLISTED[i], 32'hFFFF_FFFF);
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    write_register(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    write_register(REG_SKIP_COUNT, 32'hFFFF_FFFF);
    write_register(REG_DROP_COUNT, 32'hFFFF_FFFF);
    write_register(REG_STACK_CYCLES, 32'hFFFF_FFFF);
    write_register(REG_STATION + 8'd6, 32'hFFFF_FFFF);
    write_register(REG_STATION + 8'd127, 32'hFFFF_FFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");
    expect_register(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL after a write");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with no event");
    expect_register(REG_OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT after a write");
    expect_register(REG_SKIP_COUNT, 32'h0, "SKIP_COUNT after a write");
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_register(REG_STACK_CYCLES, 32'h0, "STACK_CYCLES after a write");
    expect_register(REG_STATION + 8'd6, 32'h0, "reserved station word after a write");
    expect_register(REG_STATION + 8'd127, 32'h0, "reserved station word after a write");
    for (int i = 0; i < unlisted_count; i++)
      expect_register(UNLISTED[i], 32'h0, $sformatf("unlisted address 0x%02h after a write", UNLISTED[i]));
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after writes to other addresses");
    expect_register(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after writes to other addresses");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to other addresses");
    expect_register(REG_PPS_PERIOD, PPS_PERIOD_RESET, "PPS_PERIOD after writes to other addresses");
    expect_register(REG_LOCK_MASK, 32'h0, "LOCK_MASK after writes to other addresses");

    // Read-write registers keep exactly their fields
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, CTRL_MASK, "CTRL with every bit written");
    write_register(REG_CTRL, 32'h0055_0A51);
    expect_register(REG_CTRL, 32'h0055_0A51, "CTRL pattern");
    write_register(REG_CTRL, 32'h002A_05A2);
    expect_register(REG_CTRL, 32'h002A_05A2, "CTRL pattern");
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_MBIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_MBIST_CTRL, 32'h0000_00F2, "MBIST_CTRL with every bit but START written");
    write_register(REG_MBIST_CTRL, 32'h0000_0050);
    expect_register(REG_MBIST_CTRL, 32'h0000_0050, "MBIST_CTRL pattern");
    write_register(REG_MBIST_CTRL, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE with every bit written");
    check("sts_irq with every source enabled and none set", sts_irq, 0);
    write_register(REG_IRQ_ENABLE, 32'h0A);
    expect_register(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE pattern");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_PPS_PERIOD, 32'hFFFF_FFFF);
    expect_register(REG_PPS_PERIOD, 32'h0FFF_FFFF, "PPS_PERIOD with every bit written");
    write_register(REG_PPS_PERIOD, 32'h0555_5555);
    expect_register(REG_PPS_PERIOD, 32'h0555_5555, "PPS_PERIOD pattern");
    write_register(REG_PPS_PERIOD, PPS_PERIOD_RESET);
    write_register(REG_LOCK_MASK, 32'hFFFF_FFFF);
    expect_register(REG_LOCK_MASK, 32'h0000_FFFF, "LOCK_MASK with every bit written");
    wait_cycles(8);
    check("sts_lock with every station required and none locked", sts_lock, 0);
    write_register(REG_LOCK_MASK, 32'h0000_5A5A);
    expect_register(REG_LOCK_MASK, 32'h0000_5A5A, "LOCK_MASK pattern");
    write_register(REG_LOCK_MASK, 32'h0);
    expect_register(REG_STATUS, 32'h0, "STATUS after the register writes");
  endtask

  function automatic logic [31:0] station_value(input int s, input int index);
    logic [15:0] low;
    logic [15:0] high;
    case (index)
      0: return 32'hFFFF_FF00 | (32'(s) << 4) | (32'(s & 1) << 1) | 32'((s >> 1) & 1);
      1: return 32'hABCD_0000 | 32'(1000 + 37 * s);
      2: return 32'hFFFE_0000 | 32'((s * 4099 + 77) % 131072);
      3: begin
        case (s % 4)
          0: begin low = 16'd5; high = 16'd0; end
          1: begin low = 16'd128; high = 16'd127; end
          2: begin low = 16'(300 + s); high = 16'd129; end
          default: begin low = 16'hFFFF; high = 16'hFFFF; end
        endcase
        return {high, low};
      end
      4: return 32'h1234_5678 ^ (32'(s) * 32'h1111_1111);
      default: return 32'hEDCB_A987 ^ (32'(s) * 32'h0101_0101);
    endcase
  endfunction

  function automatic logic [31:0] station_readback(input int s, input int index);
    logic [31:0] value;
    int pulses;
    value = station_value(s, index);
    case (index)
      0: begin
        pulses = s == 0 ? 1 : (s > 9 ? 9 : s);
        return (32'(pulses) << 4) | (value & 32'h3);
      end
      1: return value & 32'hFFFF;
      2: return value & 32'h1FFFF;
      3: return {value[31:16] < 16'd128 ? 16'd128 : value[31:16], value[15:0] < 16'd128 ? 16'd128 : value[15:0]};
      default: return value;
    endcase
  endfunction

  task automatic station_registers();
    // Distinct values per station, so a station decode fault shows; no sample arrives meanwhile
    for (int s = 0; s < stations; s++)
      for (int index = 0; index < station_words; index++)
        write_register(REG_STATION + 8'(8 * s + index), station_value(s, index));
    for (int s = 0; s < stations; s++)
      for (int index = 0; index < station_words; index++)
        if (index != 2)
          expect_register(REG_STATION + 8'(8 * s + index), station_readback(s, index),
                          $sformatf("station %0d word %0d read back", s, index));

    // A disabled station takes its shadow on the next sample, and the offset reads the active value
    for (int s = 0; s < stations; s++)
      write_register(REG_STATION + 8'(8 * s), station_value(s, 0) & ~32'h1);
    write_register(REG_CTRL, CTRL_RESET | 32'h1);
    u_adc.run_quiet();
    #(30 * 250.0);
    for (int s = 0; s < stations; s++)
      expect_register(REG_STATION + 8'(8 * s + 2), station_readback(s, 2), $sformatf("station %0d offset", s));
    u_adc.stop();
    write_register(REG_CTRL, CTRL_RESET);
  endtask

  task automatic back_to_back();
    logic [31:0] data;
    u_spi.gap_ns = 100.0;
    write_register(REG_LOCK_MASK, 32'h0000_1111);
    write_register(REG_IRQ_ENABLE, 32'h0000_0003);
    write_register(REG_LOCK_MASK, 32'h0000_2222);
    expect_register(REG_LOCK_MASK, 32'h0000_2222, "back-to-back: LOCK_MASK after write, write, write");
    expect_register(REG_IRQ_ENABLE, 32'h0000_0003, "back-to-back: IRQ_ENABLE");
    expect_register(REG_ID, CHIP_ID, "back-to-back: ID");
    write_register(REG_LOCK_MASK, 32'h0000_3333);
    expect_register(REG_LOCK_MASK, 32'h0000_3333, "back-to-back: LOCK_MASK read right after its write");
    expect_register(REG_PPS_PERIOD, PPS_PERIOD_RESET, "back-to-back: PPS_PERIOD");
    write_register(REG_IRQ_ENABLE, 32'h0000_0000);
    write_register(REG_LOCK_MASK, 32'h0000_0000);
    expect_register(REG_LOCK_MASK, 32'h0, "back-to-back: LOCK_MASK cleared");
    expect_register(REG_IRQ_ENABLE, 32'h0, "back-to-back: IRQ_ENABLE cleared");
  endtask

  task automatic cut_frames();
    int cuts [7] = '{0, 1, 8, 16, 17, 40, 47};
    int read_cuts [5] = '{16, 17, 24, 30, 55};
    write_register(REG_LOCK_MASK, 32'h0000_00C3);
    for (int i = 0; i < write_cut_count; i++) begin
      u_spi.cut_write(REG_LOCK_MASK, 32'h0000_3C00, cuts[i]);
      expect_register(REG_LOCK_MASK, 32'h0000_00C3, $sformatf("LOCK_MASK after a write frame cut after %0d bits",
                                                              cuts[i]));
    end
    for (int i = 0; i < read_cut_count; i++) begin
      u_spi.cut_read(REG_ID, read_cuts[i]);
      expect_register(REG_LOCK_MASK, 32'h0000_00C3, $sformatf("read right after a read frame cut after %0d bits",
                                                              read_cuts[i]));
    end
    u_spi.cut_write(REG_LOCK_MASK, 32'h0000_3C00, 47);
    write_register(REG_LOCK_MASK, 32'h0000_0FF0);
    expect_register(REG_LOCK_MASK, 32'h0000_0FF0, "write right after a cut write frame");
    u_spi.cut_read(REG_ID, 20);
    write_register(REG_LOCK_MASK, 32'h0000_F00F);
    expect_register(REG_LOCK_MASK, 32'h0000_F00F, "write right after a cut read frame");
    write_register(REG_LOCK_MASK, 32'h0);
  endtask

  // The interface gives no outcome for SCLK cycles after a frame's last bit. These frames are held to
  // what it does give (the write requested at the 48th rising edge with the 32 bits before it, read
  // data on rising edges 25 to 56, no side effect of a read, the next frame decoded as usual) and to one
  // access per frame. The tail of each 128-cycle frame holds a whole write frame 64 edges after the
  // start, which a bit count that wrapped instead of stopping would decode.
  task automatic long_frames();
    int write_lengths [4] = '{49, 63, 64, 128};
    int read_lengths [4] = '{57, 63, 64, 128};
    logic [31:0] data;
    logic [31:0] value;
    write_register(REG_LOCK_MASK, 32'h0000_0000);
    write_register(REG_IRQ_ENABLE, 32'h0000_0000);
    for (int i = 0; i < 4; i++) begin
      value = 32'h0000_1000 | 32'(write_lengths[i]);
      u_spi.long_write(REG_LOCK_MASK, value, write_lengths[i],
                       {16'hFFFF, 1'b0, 7'h0, REG_IRQ_ENABLE, 32'h0000_001F, 16'h0000});
      host_wrote(REG_LOCK_MASK, value);
      expect_register(REG_LOCK_MASK, value, $sformatf("LOCK_MASK after a write frame of %0d SCLK cycles",
                                                      write_lengths[i]));
      expect_register(REG_IRQ_ENABLE, 32'h0,
                      $sformatf("IRQ_ENABLE after a write frame of %0d SCLK cycles with a write in its tail",
                                write_lengths[i]));
    end
    write_register(REG_LOCK_MASK, 32'h0000_6996);
    for (int i = 0; i < 4; i++) begin
      u_spi.long_read(REG_LOCK_MASK, read_lengths[i],
                      {8'hFF, 1'b0, 7'h0, REG_LOCK_MASK, 32'h0000_0BAD, 16'h0000}, data);
      check($sformatf("LOCK_MASK read in a frame of %0d SCLK cycles", read_lengths[i]), data, 32'h0000_6996);
      expect_register(REG_LOCK_MASK, 32'h0000_6996,
                      $sformatf("LOCK_MASK after a read frame of %0d SCLK cycles with a write in its tail",
                                read_lengths[i]));
    end
    u_spi.long_read(REG_ID, 128, {72{1'b1}}, data);
    check("ID read in a frame of 128 SCLK cycles with MOSI high after the header", data, CHIP_ID);
    write_register(REG_LOCK_MASK, 32'h0000_A50F);
    expect_register(REG_LOCK_MASK, 32'h0000_A50F, "write and read right after long frames");
    write_register(REG_LOCK_MASK, 32'h0);
  endtask

  // A write whose request falls into a reset is dropped, and a read then returns 0.
  task automatic frames_in_reset();
    logic [31:0] data;
    write_register(REG_LOCK_MASK, 32'h0000_0042);
    u_spi.hold_edge = 48;
    fork
      write_register(REG_LOCK_MASK, 32'h0000_BEEF);
      begin
        wait (u_spi.holding);
        sys_rst_n = 1'b0;
        host_reset();
        wait_cycles(4);
        u_spi.hold_release = 1'b1;
      end
    join
    #(1000.0);
    @(posedge sys_clk);
    sys_rst_n = 1'b1;
    expect_register(REG_LOCK_MASK, 32'h0, "LOCK_MASK after a write frame that ended in reset");

    sys_rst_n = 1'b0;
    wait_cycles(4);
    read_register(REG_ID, data);
    check("ID read while sys_rst_n is low", data, 0);
    #(1000.0);
    sys_rst_n = 1'b1;
    expect_register(REG_ID, CHIP_ID, "ID after the reset");
  endtask

  // RESETS
  // From a random start state: traffic of the reference case with random ADC data and phases.
  task automatic random_traffic(input real length_ns);
    extend_watchdog(length_ns + 4.0e5);
    apply_regs();
    write_register(REG_IRQ_ENABLE, 32'h1F);
    u_adc.run_random();
    #(length_ns);
  endtask

  // sys_rst_n at its minimum length at a random moment; outputs and registers checked in and after it.
  task automatic reset_in_traffic(input bit with_rx_reset);
    if (with_rx_reset)
      write_register(REG_CTRL, written_ctrl | 32'h2);
    #(0.001 * random_range(0, 250000));
    note(with_rx_reset ? "sys_rst_n with RX_RESET held" : "sys_rst_n alone");
    sys_rst_n = 1'b0;
    host_reset();
    wait_cycles(3);
    check("out_d in reset", out_d, 0);
    check("out_stb in reset", out_stb, 0);
    check("status outputs in reset", {sts_pps, sts_irq, sts_lock}, 0);
    #(1000.0 - 3 * period_ns);
    wait (spi_cs_n === 1'b1);
    sys_rst_n = 1'b1;
    expect_register(REG_CTRL, CTRL_RESET, "CTRL, first frame after a reset in traffic");
    expect_register(REG_STATUS, 32'h0, "STATUS after a reset in traffic");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset in traffic");
    expect_register(REG_STACK_CYCLES, 32'h0, "STACK_CYCLES after a reset in traffic");
    expect_register(REG_OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT after a reset in traffic");
    expect_register(REG_SKIP_COUNT, 32'h0, "SKIP_COUNT after a reset in traffic");
    expect_register(REG_LOCK_MASK, 32'h0, "LOCK_MASK after a reset in traffic");
    for (int s = 0; s < stations; s++)
      if (case_stations[s])
        expect_register(REG_STATION + 8'(8 * s), CFG_RESET, $sformatf("ST_CFG %0d after a reset in traffic", s));
    u_adc.stop();
  endtask

  // RX_RESET alone in random traffic: valid bits and STACK_CYCLES clear while it is held, and
  // samples are taken again from the first cycle after it ends, every station starting from defaults.
  task automatic rx_reset_in_traffic();
    logic [31:0] data;
    int first;
    read_register(REG_STATUS, data);
    note($sformatf("STATION_VALID 0x%04h before RX_RESET in traffic", data[31:16]));
    write_register(REG_CTRL, written_ctrl | 32'h2);
    read_register(REG_STATUS, data);
    check("STATUS.STATION_VALID while RX_RESET is held in traffic", data[31:16], 0);
    expect_register(REG_STACK_CYCLES, 32'h0, "STACK_CYCLES while RX_RESET is held in traffic");
    first = u_out.record_count;
    write_register(REG_CTRL, written_ctrl & ~32'h2);
    extend_watchdog(1.0e6);
    #(3.6e5);
    check_defaults_after(first, "RX_RESET in traffic");
  endtask

  // Every station's first record from index first on starts from defaults: group 1, not locked.
  task automatic check_defaults_after(input int first, input string what);
    logic [15:0] seen;
    seen = '0;
    if (u_out.record_count == first)
      error($sformatf("no record after %s", what));
    for (int i = first; i < u_out.record_count; i++) begin
      logic [63:0] record;
      record = u_out.records[i];
      if (!seen[record[63:60]]) begin
        seen[record[63:60]] = 1'b1;
        if (record[55:40] != 16'd1 || record[58] != 1'b0)
          error($sformatf("first record of station %0d after %s does not start from defaults: %s", record[63:60], what,
                          record_text(record)));
      end
    end
  endtask

  // Odd seeds reset with sys_rst_n alone, even seeds with RX_RESET and sys_rst_n together.
  task automatic test_resets();
    load_case(short_case);
    #(0.001 * random_range(0, 249999));
    u_adc.run_random();
    chip_reset(1000.0);

    // sys_rst_n in each cycle of an SPI write's crossing
    reset_sweep_spi_cycles();

    // Random traffic of the case's stations, RX_RESET in it, then sys_rst_n
    random_traffic(1.0e3 * random_range(350, 450));
    rx_reset_in_traffic();
    reset_in_traffic(seed % 2 == 0);

    // The case from that reset, then again from RX_RESET
    replay_with_rx_reset();
  endtask

  task automatic reset_sweep_spi_cycles();
    for (int k = 0; k < sweep_cycles; k++) begin
      logic [31:0] value;
      int edges;
      value = 32'h0000_1000 | 32'(k);
      #(0.001 * random_range(0, 7499));
      edges = u_spi.final_edges;
      u_spi.hold_edge = 48;
      fork
        write_register(REG_LOCK_MASK, value);
        begin
          wait (u_spi.holding);
          u_spi.hold_release = 1'b1;
          wait (u_spi.final_edges != edges);
          wait_cycles(k);
          sys_rst_n = 1'b0;
          host_reset();
        end
      join
      #(1000.0);
      wait (spi_cs_n === 1'b1);
      sys_rst_n = 1'b1;
      expect_register(REG_LOCK_MASK, 32'h0, $sformatf("LOCK_MASK after a reset %0d cycles after its write's last edge", k));
      write_register(REG_IRQ_ENABLE, 32'(k));
      expect_register(REG_IRQ_ENABLE, 32'(k) & 32'h1F, "IRQ_ENABLE in the frames after the reset");
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  // The case from a reset state, with RX_RESET written during a record on the pins: that record
  // finishes, the FIFO's other records are discarded, and the case then plays again from RX_RESET.
  task automatic replay_with_rx_reset();
    int stop_after;
    int nibble;
    int in_flight;
    logic [31:0] data;
    lock_checking = 1'b1;
    play_case(1'b1, short_pairs);
    stop_after = random_range(0, expected_count > 2 ? expected_count - 2 : 0);
    nibble = random_range(1, 12);
    u_spi.hold_edge = 48;
    fork
      write_register(REG_CTRL, written_ctrl | 32'h2);
      begin
        wait (u_spi.holding);
        wait (u_out.record_count >= stop_after && u_out.in_record && u_out.nibble_count >= nibble);
        in_flight = u_out.record_count;
        u_spi.hold_release = 1'b1;
      end
    join
    note($sformatf("RX_RESET during record %0d, nibble %0d", in_flight, nibble));
    wait_cycles(200);
    if (u_out.record_count != in_flight + 1)
      error($sformatf("%0d records after RX_RESET during record %0d; the one in flight must finish and no other follow",
                      u_out.record_count, in_flight));
    read_register(REG_STATUS, data);
    check("STATUS.STATION_VALID in RX_RESET", data[31:16], 0);
    expect_register(REG_STACK_CYCLES, 32'h0, "STACK_CYCLES in RX_RESET");
    expect_register(REG_CTRL, written_ctrl, "CTRL in RX_RESET");
    expect_register(REG_IRQ_ENABLE, written_irq_enable, "IRQ_ENABLE kept through RX_RESET");
    expect_register(REG_LOCK_MASK, {16'h0, written_lock_mask}, "LOCK_MASK kept through RX_RESET");
    wait_cycles(20000);
    if (u_out.record_count != in_flight + 1)
      error($sformatf("a record left the port while RX_RESET was held (%0d records)", u_out.record_count));
    u_adc.stop();
    write_register(REG_CTRL, CTRL_RESET);
    play_case(1'b1, short_pairs);
    finish_case({short_case, " after RX_RESET"});
  endtask

  // QUADRATURE TAPS
  // Constraints that use the delayed samples (C1, C3), which the model cases leave at 0. The bench
  // makes the stream itself and predicts the records from the arithmetic of the specification:
  // decimator, one-pulse stack, constrained LMS pass and tracker, for three groups of each station.
  localparam int TAP_GRI = 140;
  localparam int TAP_GROUPS = 3;
  localparam int TAP_STACK_SHIFT = 0;
  localparam int TAP_MU_SHIFT = 2;
  localparam int TAP_TRACK_POINT = 12;

  int tap_stations [2] = '{5, 10};
  int tap_offsets [2] = '{8, 30};
  int tap_constraints [2][4] = '{'{8192, 8192, 8192, 8192}, '{6000, 13000, -5000, -6000}};

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // One 12-bit channel: the 100 kHz carrier, an interferer at 127 kHz and noise.
  function automatic int tap_adc(input int pair, input real carrier, input real carrier_phase, input real other,
                                 input real other_phase);
    real angle;
    int value;
    angle = 2.0 * 3.14159265358979 * pair / 40.0;
    value = int'(carrier * $sin(angle + carrier_phase) + other * $sin(1.27 * angle + other_phase))
          + int'(random_range(0, 16)) - 8;
    return value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
  endfunction

  function automatic longint decimated(input int stream [], input int m);
    longint total;
    total = 0;
    for (int k = 0; k < DECIM_TAPS; k++)
      if (10 * m + 9 - k >= 0)
        total += longint'(decim_coef(k)) * longint'(stream[10 * m + 9 - k]);
    return sat16(total >>> 15);
  endfunction

  function automatic longint sat30(input longint value);
    if (value > 536870911)
      return 536870911;
    if (value < -536870912)
      return -536870912;
    return value;
  endfunction

  // z / 2^k to nearest, halves up
  function automatic longint round_shift(input longint z, input int k);
    if (k == 0)
      return z;
    return (z >>> k) + ((z >>> (k - 1)) & 1);
  endfunction

  // y[0..127] of one pass. The weights are full values U = W * 2^14 + F, so the fraction bits
  // carry over to the next pass as they do in wmem.
  function automatic void tap_pass(input longint stack_ns [128], input longint stack_ew [128], inout longint u [4],
                                   input longint c [4], output longint y [128]);
    longint a_ns [128];
    longint a_ew [128];
    longint d [128][4];
    longint x [4];
    longint w [4];
    longint total;
    longint p;
    longint v;
    longint e;
    for (int n = 0; n < 128; n++) begin
      a_ns[n] = sat16(stack_ns[n] >>> TAP_STACK_SHIFT);
      a_ew[n] = sat16(stack_ew[n] >>> TAP_STACK_SHIFT);
    end

    // points, with the update of point n in the weights from point n + 2
    for (int n = 0; n < 128; n++) begin
      if (n - 2 >= 64)
        for (int i = 0; i < 4; i++)
          u[i] = sat30(u[i] - d[n - 2][i]);
      x[0] = a_ns[n];
      x[1] = n > 0 ? a_ns[n - 1] : 0;
      x[2] = a_ew[n];
      x[3] = n > 0 ? a_ew[n - 1] : 0;
      total = 0;
      for (int i = 0; i < 4; i++)
        total += (u[i] >>> 14) * x[i];
      y[n] = sat16(total >>> 14);
      if (n >= 64) begin
        total = 0;
        for (int i = 0; i < 4; i++)
          total += c[i] * x[i];
        p = sat16(total >>> 14);
        for (int i = 0; i < 4; i++) begin
          v = sat16(x[i] - ((p * c[i]) >>> 14));
          d[n][i] = round_shift(y[n] * v, TAP_MU_SHIFT);
        end
      end
    end
    for (int n = 126; n < 128; n++)
      for (int i = 0; i < 4; i++)
        u[i] = sat30(u[i] - d[n][i]);

    // gain back to C.W = 2^28 on the integer weights
    total = 0;
    for (int i = 0; i < 4; i++) begin
      w[i] = u[i] >>> 14;
      total += c[i] * w[i];
    end
    e = sat16(round_shift(total - (longint'(1) << 28), 14));
    for (int i = 0; i < 4; i++)
      u[i] = sat16(w[i] - round_shift(e * c[i], 14)) * 16384 + (u[i] & 16'h3FFF);
  endfunction

  // Tracker state: pos, rate, lock count, group count.
  function automatic logic [63:0] tap_track(inout longint state [4], input longint y [128], input int station,
                                            input int code_set, input int moved, input int offset,
                                            output int move);
    longint pos;
    longint rate;
    longint pred;
    longint k;
    longint deviation;
    longint quality;
    int crossing;
    bit locked;
    pos = state[0] - moved * 128;
    rate = state[1];
    pred = pos + rate;
    k = pred >>> 7;
    crossing = -1;
    for (longint n = k - 1; n <= k + 2; n++)
      if (crossing < 0 && n >= 1 && n <= 127 && y[n - 1] < 0 && y[n] >= 0)
        crossing = int'(n);
    if (crossing >= 0) begin
      longint q;
      q = (128 * -y[crossing - 1]) / (y[crossing] - y[crossing - 1]);
      q = q > 127 ? 127 : q;
      deviation = (crossing - 1) * 128 + q - pred;
      pos = pred + (deviation >>> 2);
      rate = rate + (deviation >>> 4);
      state[2] = (deviation < 64 && deviation > -64) ? (state[2] < 255 ? state[2] + 1 : 255) : 0;
      quality = (y[crossing - 1] < 0 ? -y[crossing - 1] : y[crossing - 1]) + y[crossing];
      quality = quality > 65535 ? 65535 : quality;
    end else begin
      pos = pred;
      state[2] = 0;
      quality = 0;
    end
    locked = crossing >= 0 && state[2] >= 4;
    state[0] = sat16(pos);
    state[1] = sat16(rate);
    state[3] = (state[3] + 1) % 65536;
    move = state[0] - TAP_TRACK_POINT * 128 >= 128 ? 1 : (state[0] - TAP_TRACK_POINT * 128 <= -128 ? -1 : 0);
    return {4'(station), 1'(code_set), locked, crossing >= 0, 1'b0, 16'(state[3]),
            24'(longint'(offset) * 128 + state[0]), 16'(quality)};
  endfunction

  // Case structures as load_case fills them, with the expected records in output order.
  task automatic build_tap_case();
    int last_end;
    int pairs;
    int ns_stream [];
    int ew_stream [];
    int ends [$];
    int found_later;
    logic [63:0] records [$];
    regs_count = 0;
    for (int t = 0; t < 2; t++) begin
      logic [7:0] base;
      base = REG_STATION + 8'(8 * tap_stations[t]);
      regs_list[regs_count++] = {base, 32'h0000_0011};
      regs_list[regs_count++] = {base + 8'd1, 32'(TAP_GRI)};
      regs_list[regs_count++] = {base + 8'd2, 32'(tap_offsets[t])};
      regs_list[regs_count++] = {base + 8'd4, 16'(tap_constraints[t][1]), 16'(tap_constraints[t][0])};
      regs_list[regs_count++] = {base + 8'd5, 16'(tap_constraints[t][3]), 16'(tap_constraints[t][2])};
    end
    regs_list[regs_count++] = {REG_CTRL, 32'(1 | TAP_STACK_SHIFT << 4 | TAP_MU_SHIFT << 8 | TAP_TRACK_POINT << 16)};
    initial_count = regs_count;
    regs_list[regs_count] = 40'hFF_FFFF_FFFF;
    case_stations = '0;
    foreach (tap_stations[t])
      case_stations[tap_stations[t]] = 1'b1;
    cache_configuration();

    // Stream, with room for a move of one sample per group
    last_end = tap_offsets[1] + (TAP_GROUPS - 1) * (TAP_GRI + 1) + 127;
    pairs = (last_end + 4) * 10;
    ns_stream = new[pairs];
    ew_stream = new[pairs];
    u_adc.clear_stream(pairs);
    for (int i = 0; i < pairs; i++) begin
      ns_stream[i] = tap_adc(i, 380.0, 0.0, 150.0, 0.4);
      ew_stream[i] = tap_adc(i, 260.0, 0.9, -170.0, 1.1);
      u_adc.set_pair(i, 12'(ns_stream[i]), 12'(ew_stream[i]));
    end

    // Groups A, B, A of each station; a requested move shifts the next start
    expected_records.delete();
    found_later = 0;
    for (int t = 0; t < 2; t++) begin
      longint u [4];
      longint c [4];
      longint state [4];
      int start;
      int offset;
      int moved;
      start = tap_offsets[t];
      offset = tap_offsets[t];
      moved = 0;
      for (int i = 0; i < 4; i++) begin
        c[i] = tap_constraints[t][i];
        u[i] = c[i] * 16384;
      end
      state = '{TAP_TRACK_POINT * 128, 0, 0, 0};
      for (int g = 0; g < TAP_GROUPS; g++) begin
        longint stack_ns [128];
        longint stack_ew [128];
        longint y [128];
        logic [63:0] record;
        int move;
        for (int n = 0; n < 128; n++) begin
          stack_ns[n] = decimated(ns_stream, start + n);
          stack_ew[n] = decimated(ew_stream, start + n);
        end
        tap_pass(stack_ns, stack_ew, u, c, y);
        record = tap_track(state, y, tap_stations[t], g % 2, moved, offset, move);
        if (g > 0 && record[57])
          found_later++;
        records.push_back(record);
        ends.push_back(start + 127);
        start = start + TAP_GRI + move;
        offset = offset + move;
        moved = move;
      end
    end

    // Output order: group end, then station number
    while (records.size() > 0) begin
      int first;
      first = 0;
      foreach (records[i])
        if (ends[i] < ends[first])
          first = i;
      expected_records.push_back(records[first]);
      records.delete(first);
      ends.delete(first);
    end
    if (found_later < 2)
      error($sformatf("quadrature stream: only %0d adapted groups find a crossing, so the records hardly depend on the weights",
                      found_later));
    note($sformatf("quadrature case: %0d ADC pairs, %0d expected records", pairs, expected_records.size()));
  endtask

  task automatic test_quadrature();
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    build_tap_case();
    start_chip();
    lock_checking = 1'b1;
    play_case(1'b1, 0);
    finish_case("quadrature");
    case_register_checks("quadrature", overflow_count, skip_count);
    check_station_valid("quadrature");
    check("quadrature OVERFLOW_COUNT", overflow_count, 0);
    check("quadrature SKIP_COUNT", skip_count, 0);
  endtask

  // OFFSET WRITTEN BEFORE A BOUNDARY
  // Station 10 at GRI 1400, offset 280, two pulses; ST_OFFSET = 1085 is written near sample 55.
  // The boundary at 280 takes the new offset and starts nothing, so the one record is that of the
  // group at 1085. The stream is quiet, so the tracker finds no crossing and pos stays at
  // TRACK_POINT * 128.
  task automatic test_offset_boundary();
    logic [31:0] overflow_count;
    logic [31:0] skip_count;
    logic [7:0]  base;
    int          pairs;
    longint      stream_cycle;
    base = REG_STATION + 8'(8 * 10);
    regs_count = 0;
    regs_list[regs_count++] = {base + 8'd1, 32'd1400};
    regs_list[regs_count++] = {base + 8'd2, 32'd280};
    regs_list[regs_count++] = {base + 8'd3, 32'h0080_0080};
    regs_list[regs_count++] = {base, 32'h0000_0021};
    regs_list[regs_count++] = {REG_CTRL, 32'h000C_0631};
    initial_count = regs_count;
    regs_list[regs_count++] = {WAIT_ADDRESS, 32'd550};
    regs_list[regs_count++] = {base + 8'd2, 32'd1085};
    regs_list[regs_count] = 40'hFF_FFFF_FFFF;
    case_stations = '0;
    case_stations[10] = 1'b1;
    cache_configuration();

    pairs = (1085 + 128 + 127 + 4) * 10;
    u_adc.clear_stream(pairs);
    for (int i = 0; i < pairs; i++)
      u_adc.set_pair(i, 12'd0, 12'd0);
    expected_records.delete();
    expected_records.push_back({4'd10, 1'b0, 1'b0, 1'b0, 1'b0, 16'd1, 24'(1085 * 128 + 12 * 128), 16'd0});

    start_chip();
    lock_checking = 1'b1;
    play_case(1'b1, 0);
    stream_cycle = u_out.cycle;
    finish_case("offset_boundary");
    // The record is that of the group at 1085 only if it leaves after that group's last window.
    if (u_out.record_count > 0 && u_out.start_cycles[0] < stream_cycle + longint'(1340) * SAMPLE_CYCLES)
      error($sformatf("offset_boundary: the first record left %0d cycles after the stream started, before the group at sample 1085 ended (%0d cycles)",
                      u_out.start_cycles[0] - stream_cycle, longint'(1340) * SAMPLE_CYCLES));
    case_register_checks("offset_boundary", overflow_count, skip_count);
    check("offset_boundary SKIP_COUNT", skip_count, 0);
    expect_register(base + 8'd2, 32'd1085, "offset_boundary ST_OFFSET");
  endtask
