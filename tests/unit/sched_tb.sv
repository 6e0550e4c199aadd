// Unit testbench of sched against a per-sample reference of the schedule rules.
`timescale 1ns / 1ps

module sched_tb;
  import icefisher_pkg::*;

  localparam int INTERVAL = 100;   // cycles per decimated sample

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clear = 1'b1;
  logic        mb_hold = 1'b0;
  logic        dec_valid = 1'b0;
  logic [15:0] dec_ns = '0;
  logic [15:0] dec_ew = '0;
  logic        cfg_wr = 1'b0;
  logic [3:0]  cfg_station = '0;
  logic [2:0]  cfg_index = '0;
  logic [31:0] cfg_data = '0;
  logic [3:0]  cfg_rd_station = '0;
  logic [2:0]  cfg_rd_index = '0;
  logic [31:0] cfg_rd_data;
  logic        track_done = 1'b0;
  logic [3:0]  track_station = '0;
  logic [1:0]  track_move = '0;
  logic        upd_valid;
  logic [3:0]  upd_station;
  logic [6:0]  upd_point;
  logic        upd_negate;
  logic        upd_first;
  logic [15:0] upd_ns;
  logic [15:0] upd_ew;
  logic        q_ready = 1'b0;
  logic        q_valid;
  logic [3:0]  q_station;
  logic        q_set;
  logic        q_cfg_new;
  logic [1:0]  q_moved;
  logic [16:0] q_offset;
  logic        sched_idle;
  logic        overflow_event;
  logic        skip_event;
  logic [15:0] station_enable;

  sched dut (.*);

  always #3.75 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // REFERENCE
  typedef struct {
    bit          enable;
    bit          master;
    int          pulses;
    int          gri;
    int          offset;
    int          spacing;
    int          ninth;
  } config_t;

  typedef struct {
    config_t     active;
    config_t     shadow;
    bit          written;
    int          phase;
    int          elapsed;
    int          window;
    bit          open;
    bit          set;
    bit          valid;
    int          move;       // pending: -1, 0, +1
    int          moved;
    bit          fresh;
    bit          queued;
    bit          in_pass;
  } station_t;

  typedef struct {
    int station;
    int point;
    bit negate;
    bit first;
  } update_t;

  station_t    st [16];
  int          ref_queue [$];
  update_t     ref_updates [$];
  int          ref_skips;
  int          ref_overflows;
  bit          hold = 1'b0;
  int          sample_index = 0;

  config_t     reset_config;

  function automatic logic [8:0] code_of(bit master, bit set);
    if (master)
      return set ? CODE_MASTER_B : CODE_MASTER_A;
    return set ? CODE_SECONDARY_B : CODE_SECONDARY_A;
  endfunction

  function automatic void ref_clear();
    for (int s = 0; s < 16; s++) begin
      st[s].active = st[s].shadow;
      st[s].written = 0;
      st[s].phase = 0;
      st[s].elapsed = 0;
      st[s].window = 0;
      st[s].open = 0;
      st[s].set = 0;
      st[s].valid = 0;
      st[s].move = 0;
      st[s].moved = 0;
      st[s].fresh = 1;
      st[s].queued = 0;
      st[s].in_pass = 0;
    end
    ref_queue.delete();
  endfunction

  function automatic void ref_write(int s, int index, logic [31:0] data);
    int pulses;
    case (index)
      0: begin
        pulses = data[7:4];
        if (pulses == 0)
          pulses = 1;
        if (pulses > 9)
          pulses = 9;
        st[s].shadow.enable = data[0];
        st[s].shadow.master = data[1];
        st[s].shadow.pulses = pulses;
      end
      1: st[s].shadow.gri = data[15:0];
      2: st[s].shadow.offset = data[16:0];
      3: begin
        st[s].shadow.spacing = (data[15:0] < 128) ? 128 : data[15:0];
        st[s].shadow.ninth = (data[31:16] < 128) ? 128 : data[31:16];
      end
      default: ;
    endcase
    if (index <= 5)
      st[s].written = 1;
  endfunction

  function automatic logic [31:0] ref_read(int s, int index);
    case (index)
      0: return {24'd0, 4'(st[s].shadow.pulses), 2'b00, st[s].shadow.master, st[s].shadow.enable};
      1: return 32'(st[s].shadow.gri);
      2: return 32'(st[s].active.offset);
      3: return {16'(st[s].shadow.ninth), 16'(st[s].shadow.spacing)};
      default: return 32'd0;
    endcase
  endfunction

  // One decimated sample, stations in order, at most eight windows stacked.
  function automatic void ref_sample();
    int slots = 0;
    ref_updates.delete();
    ref_skips = 0;
    ref_overflows = 0;
    for (int s = 0; s < 16; s++) begin
      int  two_gri;
      int  off;
      bit  hit_a;
      bit  hit_b;
      bit  busy;
      bit  boundary;
      bit  start;
      bit  request;
      int  point;
      if (!st[s].active.enable) begin
        if (st[s].written) begin
          st[s].active = st[s].shadow;
          st[s].written = 0;
          st[s].fresh = 1;
          st[s].moved = 0;
          st[s].move = 0;
        end
        st[s].phase = 0;
        continue;
      end
      // offsets are 17-bit registers
      two_gri = 2 * st[s].active.gri;
      off = st[s].active.offset;
      if (st[s].move == 1)
        off = (off == ((two_gri - 1) & 'h1FFFF)) ? 0 : (off + 1) & 'h1FFFF;
      else if (st[s].move == -1)
        off = (off == 0) ? (two_gri - 1) & 'h1FFFF : off - 1;
      hit_a = st[s].phase == off;
      hit_b = (st[s].phase == off + st[s].active.gri) || (st[s].phase + st[s].active.gri == off);
      busy = st[s].open || st[s].queued || st[s].in_pass;
      boundary = (hit_a || hit_b) && !hold;
      start = 0;
      if (boundary && busy)
        ref_skips++;
      if (boundary && !busy) begin
        if (st[s].written) begin
          st[s].active = st[s].shadow;
          st[s].written = 0;
          st[s].fresh = 1;
          st[s].moved = 0;
          st[s].move = 0;
        end else if (st[s].move != 0) begin
          st[s].active.offset = off;
          st[s].shadow.offset = off;
          st[s].moved = st[s].move;
          st[s].move = 0;
        end
        start = st[s].active.enable;
      end
      request = 0;
      point = 0;
      if (start) begin
        st[s].open = 1;
        st[s].set = hit_b;
        st[s].window = 0;
        st[s].elapsed = 0;
        st[s].valid = 1;
        request = 1;
      end else if (st[s].open && st[s].elapsed < 128) begin
        request = 1;
        point = st[s].elapsed;
      end
      if (request && st[s].valid) begin
        if (slots < MAX_WINDOWS) begin
          update_t u;
          u.station = s;
          u.point = point;
          u.negate = code_of(st[s].active.master, st[s].set)[st[s].window];
          u.first = st[s].window == 0;
          ref_updates.push_back(u);
          slots++;
        end else begin
          st[s].valid = 0;
          ref_overflows++;
        end
      end
      if (st[s].open) begin
        int distance;
        distance = (st[s].window == 7) ? st[s].active.ninth : st[s].active.spacing;
        if (st[s].window == st[s].active.pulses - 1 && st[s].elapsed == 127) begin
          st[s].open = 0;
          if (st[s].valid) begin
            st[s].queued = 1;
            ref_queue.push_back(s);
          end
        end else if (st[s].window != st[s].active.pulses - 1 && st[s].elapsed + 1 == distance) begin
          st[s].window++;
          st[s].elapsed = 0;
        end else begin
          st[s].elapsed++;
        end
      end
      if (!st[s].active.enable || st[s].phase + 1 >= 2 * st[s].active.gri)
        st[s].phase = 0;
      else
        st[s].phase++;
    end
  endfunction

  // DUT OBSERVATION
  update_t dut_updates [$];
  int      dut_skips = 0;
  int      dut_overflows = 0;
  int      total_updates = 0;
  int      total_skips = 0;
  int      total_overflows = 0;
  int      total_pops = 0;
  int      total_moves = 0;
  int      total_cfg_new = 0;
  logic [15:0] sample_ns;
  logic [15:0] sample_ew;

  always @(posedge clk)
    if (rst_n) begin
      if (upd_valid) begin
        update_t u;
        u.station = upd_station;
        u.point = upd_point;
        u.negate = upd_negate;
        u.first = upd_first;
        dut_updates.push_back(u);
        if (upd_ns !== sample_ns || upd_ew !== sample_ew)
          fail("update carries the wrong sample");
      end
      dut_skips += skip_event;
      dut_overflows += overflow_event;
    end

  // ENGINE AND TRACKER
  // Pops come at random, each pass reports back a few samples later with a random move.
  int      pass_station [$];
  int      pass_left [$];
  bit      engine_on = 1'b1;
  bit      force_pop = 1'b0;
  int      move_choice = 1;     // 0 none, 1 random
  int      pass_samples = 4;    // longest pass, in samples

  always @(posedge clk)
    if (rst_n) begin
      if (q_valid && q_ready) begin
        int s;
        if (ref_queue.size() == 0)
          fail("pop with an empty reference queue");
        else begin
          s = ref_queue.pop_front();
          if (q_station !== 4'(s))
            fail($sformatf("queue head %0d, want %0d", q_station, s));
          if (q_set !== st[s].set || q_cfg_new !== st[s].fresh
              || $signed(q_moved) !== 2'(st[s].moved) || q_offset !== 17'(st[s].active.offset))
            fail($sformatf("station %0d attributes set %b new %b moved %b offset %0d, want %b %b %0d %0d",
                           s, q_set, q_cfg_new, q_moved, q_offset, st[s].set, st[s].fresh, st[s].moved,
                           st[s].active.offset));
          total_cfg_new += q_cfg_new;
          st[s].queued = 0;
          st[s].in_pass = 1;
          st[s].fresh = 0;
          st[s].moved = 0;
          pass_station.push_back(s);
          pass_left.push_back($urandom_range(0, pass_samples));
          total_pops++;
        end
      end
      q_ready <= force_pop || (engine_on && ($urandom_range(0, 3) == 0));
    end

  // QUIET-TIME ACTIONS (between sweeps)
  task automatic host_write(input int s, input int index, input logic [31:0] data);
    @(posedge clk);
    cfg_wr <= 1'b1;
    cfg_station <= 4'(s);
    cfg_index <= 3'(index);
    cfg_data <= data;
    @(posedge clk);
    cfg_wr <= 1'b0;
    ref_write(s, index, data);
    // the written value reads back at once
    cfg_rd_station <= 4'(s);
    cfg_rd_index <= 3'(index);
    @(posedge clk);
    #1;
    if (cfg_rd_data !== ref_read(s, index))
      fail($sformatf("readback right after the write: station %0d index %0d %h, want %h", s, index,
                     cfg_rd_data, ref_read(s, index)));
    // wait out the ring so that the write lands before the next sweep
    repeat (17) @(posedge clk);
  endtask

  task automatic finish_passes(input bit all);
    for (int i = pass_station.size() - 1; i >= 0; i--) begin
      if (all || pass_left[i] == 0) begin
        int move;
        move = (move_choice == 0) ? 0 : int'($urandom_range(0, 2)) - 1;
        @(posedge clk);
        track_done <= 1'b1;
        track_station <= 4'(pass_station[i]);
        track_move <= (move == 1) ? 2'b01 : (move == -1) ? 2'b11 : 2'b00;
        @(posedge clk);
        track_done <= 1'b0;
        st[pass_station[i]].in_pass = 0;
        st[pass_station[i]].move = move;
        total_moves += (move != 0);
        pass_station.delete(i);
        pass_left.delete(i);
      end else begin
        pass_left[i]--;
      end
    end
  endtask

  task automatic check_reads();
    for (int s = 0; s < 16; s++)
      for (int index = 0; index < 8; index++) begin
        @(posedge clk);
        cfg_rd_station <= 4'(s);
        cfg_rd_index <= 3'(index);
        #1;
        @(posedge clk);
        #1;
        if (cfg_rd_data !== ref_read(s, index))
          fail($sformatf("readback station %0d index %0d %h, want %h", s, index, cfg_rd_data, ref_read(s, index)));
      end
  endtask

  // SAMPLE
  // The reference takes the whole sample at dec_valid. The sweep's updates are all out
  // 40 cycles later, and quiet-time actions follow.
  task automatic sample();
    @(posedge clk);
    dec_valid <= 1'b1;
    dec_ns <= 16'($urandom);
    dec_ew <= 16'($urandom);
    @(posedge clk);
    dec_valid <= 1'b0;
    sample_ns = dec_ns;
    sample_ew = dec_ew;
    ref_sample();
    repeat (45) @(posedge clk);
    if (dut_updates.size() != ref_updates.size())
      fail($sformatf("sample %0d: %0d updates, want %0d", sample_index, dut_updates.size(), ref_updates.size()));
    else
      foreach (ref_updates[i])
        if (dut_updates[i] != ref_updates[i])
          fail($sformatf("sample %0d update %0d: station %0d point %0d negate %b first %b, want %0d %0d %b %b",
                         sample_index, i, dut_updates[i].station, dut_updates[i].point, dut_updates[i].negate,
                         dut_updates[i].first, ref_updates[i].station, ref_updates[i].point,
                         ref_updates[i].negate, ref_updates[i].first));
    if (dut_skips != ref_skips || dut_overflows != ref_overflows)
      fail($sformatf("sample %0d: %0d skips %0d overflows, want %0d %0d", sample_index, dut_skips,
                     dut_overflows, ref_skips, ref_overflows));
    total_updates += dut_updates.size();
    total_skips += dut_skips;
    total_overflows += dut_overflows;
    dut_updates.delete();
    dut_skips = 0;
    dut_overflows = 0;
    for (int s = 0; s < 16; s++)
      if (station_enable[s] !== st[s].active.enable)
        fail($sformatf("sample %0d: station_enable[%0d] %b", sample_index, s, station_enable[s]));
    begin
      bit any_open;
      any_open = 0;
      for (int s = 0; s < 16; s++)
        any_open |= st[s].open;
      if (sched_idle !== (!any_open && ref_queue.size() == 0))
        fail($sformatf("sched_idle %b with open %b queue %0d", sched_idle, any_open, ref_queue.size()));
    end
    sample_index++;
  endtask

  task automatic run_samples(input int count);
    for (int i = 0; i < count; i++) begin
      sample();
      finish_passes(1'b0);
      repeat (INTERVAL - 50) @(posedge clk);
    end
  endtask

  task automatic clear_path();
    @(posedge clk);
    rx_clear <= 1'b1;
    @(posedge clk);
    rx_clear <= 1'b0;
    ref_clear();
    pass_station.delete();
    pass_left.delete();
    repeat (20) @(posedge clk);
  endtask

  // DIRECTED CHECKS
  // Expected positions are counted by hand from the first sample after a clear (phase 0).
  int first_seen [16][20];   // sample of each window's point 0, -1 if none
  bit negate_seen [16][20];
  bit first_flag_seen [16][20];
  int window_count [16];

  always @(posedge clk)
    if (rst_n && upd_valid && upd_point == 0 && window_count[upd_station] < 20) begin
      first_seen[upd_station][window_count[upd_station]] = sample_index;
      negate_seen[upd_station][window_count[upd_station]] = upd_negate;
      first_flag_seen[upd_station][window_count[upd_station]] = upd_first;
      window_count[upd_station]++;
    end

  task automatic reset_seen();
    for (int s = 0; s < 16; s++) begin
      window_count[s] = 0;
      for (int j = 0; j < 20; j++)
        first_seen[s][j] = -1;
    end
  endtask

  task automatic start_hold();
    @(posedge clk);
    mb_hold <= 1'b1;
    @(posedge clk);
    hold = 1'b1;
    for (int s = 0; s < 16; s++) begin
      st[s].open = 0;
      st[s].queued = 0;
    end
    ref_queue.delete();
  endtask

  task automatic pulse_hold();
    @(posedge clk);
    mb_hold <= 1'b1;
    @(posedge clk);
    mb_hold <= 1'b0;
    for (int s = 0; s < 16; s++) begin
      st[s].open = 0;
      st[s].queued = 0;
    end
    ref_queue.delete();
  endtask

  task automatic end_hold();
    @(posedge clk);
    mb_hold <= 1'b0;
    hold = 1'b0;
  endtask

  initial begin
    reset_config.enable = 0;
    reset_config.master = 0;
    reset_config.pulses = 8;
    reset_config.gri = 39840;
    reset_config.offset = 0;
    reset_config.spacing = 400;
    reset_config.ninth = 800;
    for (int s = 0; s < 16; s++) begin
      st[s].shadow = reset_config;
    end
    ref_clear();

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check_reads();

    // 1. Window starts, signs and first flags of a master nine-pulse group, group A then B.
    //    Station 2: GRI 1300, OFFSET 40, SPACING 130, NINTH 150, a group of 1188 samples.
    host_write(2, 1, 32'd1300);
    host_write(2, 2, 32'd40);
    host_write(2, 3, {16'd150, 16'd130});
    host_write(2, 0, {24'd0, 4'd9, 2'b00, 1'b1, 1'b1});
    clear_path();
    reset_seen();
    engine_on = 1'b1;
    move_choice = 0;
    run_samples(40 + 1300 + 7 * 130 + 150 + 10);
    move_choice = 1;
    // master A + + - - + - + - +, master B + - - + + + + + -
    for (int group = 0; group < 2; group++)
      for (int j = 0; j < 9; j++) begin
        int want;
        want = 40 + group * 1300 + ((j < 8) ? j * 130 : 7 * 130 + 150);
        if (first_seen[2][group * 9 + j] != want)
          fail($sformatf("group %0d window %0d starts at sample %0d, want %0d", group, j,
                         first_seen[2][group * 9 + j], want));
        if (negate_seen[2][group * 9 + j] != ((group == 0 ? 9'b0_1010_1100 : 9'b1_0000_0110) >> j & 9'd1))
          fail($sformatf("group %0d window %0d has the wrong sign", group, j));
        if (first_flag_seen[2][group * 9 + j] != (j == 0))
          fail($sformatf("group %0d window %0d has the wrong first flag", group, j));
      end
    $display("sched: window starts, signs and first flags of groups A and B checked");

    // 2. A cfg write in mid-group takes effect at the next boundary with cfg_new.
    host_write(2, 3, {16'd300, 16'd200});
    run_samples(1200);

    // 3. Ninth window: ten stations on one offset, stations 8 and 9 lose their groups.
    for (int s = 0; s < 10; s++) begin
      host_write(s, 1, 32'd400);
      host_write(s, 2, 32'd7);
      host_write(s, 3, {16'd128, 16'd128});
      host_write(s, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    end
    clear_path();
    reset_seen();
    total_overflows = 0;
    move_choice = 0;
    run_samples(7 + 400 + 140);
    move_choice = 1;
    if (total_overflows != 4)
      fail($sformatf("%0d overflow events for two groups of ten stations, want 4", total_overflows));
    if (window_count[8] != 0 || window_count[9] != 0)
      fail($sformatf("station 8 or 9 was stacked: %0d %0d windows", window_count[8], window_count[9]));

    // 4. OFFSET wraps at 2*GRI under tracker moves, both ways.
    for (int s = 0; s < 10; s++)
      host_write(s, 0, 32'd0);
    host_write(4, 1, 32'd200);
    host_write(4, 2, 32'd399);
    host_write(4, 3, {16'd128, 16'd128});
    host_write(4, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    host_write(5, 1, 32'd200);
    host_write(5, 2, 32'd0);
    host_write(5, 3, {16'd128, 16'd128});
    host_write(5, 0, {24'd0, 4'd1, 2'b00, 1'b1, 1'b1});
    clear_path();
    // let the first groups pass, then request +1 for station 4 and -1 for station 5
    engine_on = 1'b0;
    run_samples(400 + 130);
    force_pop = 1'b1;
    while (ref_queue.size() != 0)
      @(posedge clk);
    force_pop = 1'b0;
    repeat (2) @(posedge clk);
    // passes end with the chosen moves
    move_choice = 0;
    finish_passes(1'b1);
    st[4].move = 1;
    st[5].move = -1;
    @(posedge clk);
    track_done <= 1'b1;
    track_station <= 4'd4;
    track_move <= 2'b01;
    @(posedge clk);
    track_station <= 4'd5;
    track_move <= 2'b11;
    @(posedge clk);
    track_done <= 1'b0;
    run_samples(400);
    if (ref_read(4, 2) != 0 || ref_read(5, 2) != 399)
      fail("reference offsets did not wrap");
    check_reads();
    engine_on = 1'b1;
    move_choice = 1;

    // 5. Busy rule: an open group skips the next boundary at GRI 70, and a pass of up to
    //    300 samples skips boundaries at GRI 200.
    host_write(6, 1, 32'd70);
    host_write(6, 2, 32'd3);
    host_write(6, 3, {16'd128, 16'd128});
    host_write(6, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    total_skips = 0;
    run_samples(900);
    if (total_skips == 0)
      fail("no skipped group with GRI 70");
    host_write(6, 1, 32'd200);
    total_skips = 0;
    pass_samples = 300;
    run_samples(3000);
    pass_samples = 4;
    if (total_skips == 0)
      fail("no skipped group with slow passes");

    // 6. MBIST hold with groups open and queued, then resume; a hold of one cycle also
    //    abandons every group.
    engine_on = 1'b0;
    for (int i = 0; i < 400 && ref_queue.size() == 0; i++)
      run_samples(1);
    if (ref_queue.size() == 0)
      fail("no queued group before the hold");
    start_hold();
    @(posedge clk);
    if (!sched_idle || q_valid)
      fail("not idle under MBIST hold");
    run_samples(300);
    end_hold();
    engine_on = 1'b1;
    run_samples(600);
    // A station's record reaches the decide stage 14 edges after its update shows, so the
    // pulse is timed to meet an open group exactly there.
    for (int tries = 0; tries < 4; tries++) begin
      int target;
      bit hit;
      target = -1;
      for (int i = 0; i < 400 && target < 0; i++) begin
        for (int s = 1; s < 16; s++)
          if (st[s].open && st[s].valid && st[s].elapsed < 100)
            target = s;
        if (target < 0)
          run_samples(1);
      end
      hit = 0;
      fork
        sample();
        for (int c = 0; c < 40 && !hit; c++) begin
          @(posedge clk);
          if (upd_valid && upd_station == 4'(target)) begin
            hit = 1;
            repeat (13) @(posedge clk);
            pulse_hold();
          end
        end
      join
      if (!hit)
        fail($sformatf("no update of station %0d to time the hold", target));
      repeat (INTERVAL - 50) @(posedge clk);
    end
    run_samples(600);

    // 7. Random configurations, writes in mid-group, moves, passes, holds and clears.
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < 16; s++) begin
        host_write(s, 1, 32'($urandom_range(130, 900)));
        host_write(s, 2, 32'($urandom_range(0, 1000)));
        host_write(s, 3, {16'($urandom_range(60, 300)), 16'($urandom_range(60, 200))});
        host_write(s, 0, {24'd0, 4'($urandom_range(0, 12)), 2'b00, 1'($urandom), 1'($urandom_range(0, 3) != 0)});
      end
      if (round % 3 == 0)
        clear_path();
      for (int step = 0; step < 30; step++) begin
        run_samples($urandom_range(5, 40));
        if ($urandom_range(0, 3) == 0)
          host_write($urandom_range(0, 15), $urandom_range(0, 7), $urandom);
        if ($urandom_range(0, 15) == 0) begin
          start_hold();
          run_samples($urandom_range(1, 20));
          end_hold();
        end
      end
    end
    check_reads();

    $display("sched: %0d samples, %0d updates, %0d pops (%0d cfg_new), %0d moves, %0d skips, %0d overflows",
             sample_index, total_updates, total_pops, total_cfg_new, total_moves, total_skips, total_overflows);
    if (errors == 0 && total_pops > 60 && total_moves > 20 && total_cfg_new > 20 && total_overflows > 4)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
