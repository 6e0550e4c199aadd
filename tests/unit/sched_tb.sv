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

  // Once the design and the reference part, every later sample fails too, so only the first
  // messages are shown.
  task automatic fail(input string message);
    if (errors < 40)
      $display("BENCH FAIL %s", message);
    errors++;
  endtask

  task automatic fail_check(input string message);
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
    bit          offset_written;   // ST_OFFSET since the last boundary
    int          phase;
    int          elapsed;
    int          window;
    bit          open;
    bit          set;
    bit          valid;
    int          move;       // applied and not yet carried by a queued group: -1, 0, +1
    int          moved;      // carried by the queued group
    int          start_offset;
    int          start_sample;
    bit          fresh;      // cfg_new for the next queued group
    bit          group_new;  // cfg_new of the queued group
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
      st[s].offset_written = 0;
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
      2: begin
        st[s].shadow.offset = data[16:0];
        st[s].offset_written = 1;
      end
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

  // One sample up or down, modulo 2*GRI of the configuration that holds the offset.
  function automatic int moved_offset(int offset, int gri, int move);
    int last;
    last = (2 * gri - 1) & 'h1FFFF;
    if (move == 1)
      return (offset == last) ? 0 : (offset + 1) & 'h1FFFF;
    return (offset == 0) ? last : offset - 1;
  endfunction

  // A tracker move applies to the active and shadow offsets when the update ends, unless the host
  // wrote ST_OFFSET since the last boundary.
  function automatic void ref_move(int s, int move);
    if (st[s].offset_written || move == 0)
      return;
    st[s].move = move;
    st[s].active.offset = moved_offset(st[s].active.offset, st[s].active.gri, move);
    st[s].shadow.offset = moved_offset(st[s].shadow.offset, st[s].shadow.gri, move);
  endfunction

  // Shadow to active. The next queued group is cfg_new, and a host offset drops a move that no
  // queued group has carried yet.
  function automatic void ref_copy(int s);
    if (st[s].offset_written)
      st[s].move = 0;
    st[s].active = st[s].shadow;
    st[s].written = 0;
    st[s].offset_written = 0;
    st[s].fresh = 1;
  endfunction

  // One decimated sample, stations in order, at most eight windows stacked.
  function automatic void ref_sample();
    int slots = 0;
    ref_updates.delete();
    ref_skips = 0;
    ref_overflows = 0;
    for (int s = 0; s < 16; s++) begin
      int  off;
      bit  hit_a;
      bit  hit_b;
      bit  busy;
      bit  boundary;
      bit  start;
      bit  request;
      int  point;
      if (!st[s].active.enable) begin
        if (st[s].written)
          ref_copy(s);
        st[s].phase = 0;
        continue;
      end
      off = st[s].active.offset;
      hit_a = st[s].phase == off;
      hit_b = (st[s].phase == off + st[s].active.gri) || (st[s].phase + st[s].active.gri == off);
      busy = st[s].open || st[s].queued || st[s].in_pass;
      boundary = (hit_a || hit_b) && !hold;
      start = 0;
      // A boundary of the active configuration that finds the station busy is a skip and leaves
      // the shadow for the next one. Otherwise the shadow is taken first and the start test is made
      // with the values it brings.
      if (boundary && busy) begin
        ref_skips++;
      end else if (boundary) begin
        if (st[s].written) begin
          ref_copy(s);
          off = st[s].active.offset;
          hit_a = st[s].phase == off;
          hit_b = (st[s].phase == off + st[s].active.gri) || (st[s].phase + st[s].active.gri == off);
        end
        if (st[s].active.enable && (hit_a || hit_b)) begin
          start = 1;
          st[s].start_offset = st[s].active.offset;
          st[s].start_sample = sample_index;
        end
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
          // Only a queued group takes the pending cfg_new mark and move, so a skipped,
          // invalid or abandoned group leaves them for the next one.
          if (st[s].valid) begin
            st[s].queued = 1;
            st[s].group_new = st[s].fresh;
            st[s].moved = st[s].move;
            st[s].fresh = 0;
            st[s].move = 0;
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
  int      move_choice = 1;     // 0 none, 1 random, 2 planned_move
  int      pass_samples = 4;    // longest pass, in samples
  int      planned_move [16];   // used once, then 0
  bit      pass_held [16];      // the tracker update does not end while set

  typedef struct {
    int       station;
    int       sample;
    bit       set;
    bit       cfg_new;
    logic [1:0]  moved;
    logic [16:0] offset;
  } pop_t;

  pop_t    pops [$];

  always @(posedge clk)
    if (rst_n) begin
      if (q_valid && q_ready) begin
        int s;
        // The engine serves what the design popped, so a wrong pop still gets its tracker update.
        pops.push_back('{station: int'(q_station), sample: sample_index, set: q_set, cfg_new: q_cfg_new,
                         moved: q_moved, offset: q_offset});
        pass_station.push_back(int'(q_station));
        pass_left.push_back($urandom_range(0, pass_samples));
        total_pops++;
        total_cfg_new += q_cfg_new;
        if (ref_queue.size() == 0)
          fail($sformatf("pop of station %0d with an empty reference queue", q_station));
        else begin
          s = ref_queue.pop_front();
          if (q_station !== 4'(s))
            fail($sformatf("queue head %0d, want %0d", q_station, s));
          // A cfg_new group carries its move too, because the tracker applies it to the default pos.
          if (q_set !== st[s].set || q_cfg_new !== st[s].group_new || $signed(q_moved) !== 2'(st[s].moved)
              || q_offset !== 17'(st[s].start_offset))
            fail($sformatf("sample %0d: station %0d group of sample %0d popped with set %b new %b moved %0d offset %0d, want %b %b %0d %0d",
                           sample_index, s, st[s].start_sample, q_set, q_cfg_new, $signed(q_moved), q_offset,
                           st[s].set, st[s].group_new, st[s].moved, st[s].start_offset));
          st[s].queued = 0;
          st[s].in_pass = 1;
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
      if (pass_held[pass_station[i]]) begin
        continue;
      end else if (all || pass_left[i] == 0) begin
        int move;
        move = (move_choice == 0) ? 0 : int'($urandom_range(0, 2)) - 1;
        if (move_choice == 2) begin
          move = planned_move[pass_station[i]];
          planned_move[pass_station[i]] = 0;
        end
        @(posedge clk);
        track_done <= 1'b1;
        track_station <= 4'(pass_station[i]);
        track_move <= (move == 1) ? 2'b01 : (move == -1) ? 2'b11 : 2'b00;
        @(posedge clk);
        track_done <= 1'b0;
        st[pass_station[i]].in_pass = 0;
        ref_move(pass_station[i], move);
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

  // OFFSET AND BOUNDARY CHECKS
  // Samples are counted from the first sample after the last clear_path, which has phase 0.
  typedef struct {
    int station;
    int sample;
  } start_t;

  start_t  group_starts [$];
  int      base_sample = 0;

  always @(posedge clk)
    if (rst_n && upd_valid && upd_first && upd_point == 0)
      group_starts.push_back('{station: int'(upd_station), sample: sample_index});

  task automatic restart(input int s);
    for (int i = 0; i < 16; i++)
      if (i != s)
        host_write(i, 0, 32'd0);
    clear_path();
    base_sample = sample_index;
    group_starts.delete();
    pops.delete();
    total_skips = 0;
  endtask

  task automatic run_to(input int sample);
    run_samples(base_sample + sample - sample_index);
  endtask

  task automatic read_config(input int s, input int index, output logic [31:0] data);
    @(posedge clk);
    cfg_rd_station <= 4'(s);
    cfg_rd_index <= 3'(index);
    @(posedge clk);
    #1;
    data = cfg_rd_data;
  endtask

  task automatic expect_offset(input int s, input int want, input string when);
    logic [31:0] data;
    read_config(s, 2, data);
    if (data !== 32'(want))
      fail_check($sformatf("station %0d %s: ST_OFFSET reads %0d, want %0d", s, when, data, want));
  endtask

  // Every group start of station s in samples [from, to), against the list.
  task automatic expect_starts(input int s, input int from, input int to, input int want [$]);
    int seen [$];
    string seen_text;
    string want_text;
    foreach (group_starts[i])
      if (group_starts[i].station == s && group_starts[i].sample - base_sample >= from
          && group_starts[i].sample - base_sample < to)
        seen.push_back(group_starts[i].sample - base_sample);
    seen_text = "";
    foreach (seen[i])
      seen_text = {seen_text, $sformatf(" %0d", seen[i])};
    want_text = "";
    foreach (want[i])
      want_text = {want_text, $sformatf(" %0d", want[i])};
    $display("station %0d groups start in samples %0d to %0d at:%s", s, from, to - 1, seen_text);
    if (seen != want)
      fail_check($sformatf("station %0d groups start at:%s, want:%s", s, seen_text, want_text));
  endtask

  // The queue entry of the group that started at a sample.
  task automatic expect_pop(input int s, input int start, input bit set, input bit cfg_new, input int moved,
                            input int offset);
    bit found;
    found = 0;
    foreach (pops[i])
      if (pops[i].station == s && !found && pops[i].sample - base_sample > start
          && pops[i].sample - base_sample < start + 10 * 128) begin
        found = 1;
        $display("station %0d group at %0d: queued with set %0d cfg_new %0d moved %0d offset %0d", s, start,
                 pops[i].set, pops[i].cfg_new, $signed(pops[i].moved), pops[i].offset);
        if (pops[i].set !== set || pops[i].cfg_new !== cfg_new || pops[i].offset !== 17'(offset)
            || (moved != 99 && $signed(pops[i].moved) !== 2'(moved)))
          fail_check($sformatf("station %0d group at %0d: set %0d cfg_new %0d moved %0d offset %0d, want %0d %0d %0d %0d",
                         s, start, pops[i].set, pops[i].cfg_new, $signed(pops[i].moved), pops[i].offset, set,
                         cfg_new, moved, offset));
      end
    if (!found)
      fail_check($sformatf("station %0d: no queue entry after the group at %0d", s, start));
  endtask

  task automatic expect_no_skip(input string what);
    $display("%s: %0d skipped groups", what, total_skips);
    if (total_skips != 0)
      fail_check($sformatf("%s: %0d skipped groups, want 0", what, total_skips));
  endtask

  // A new offset, a new GRI and a disable, offset and enable sequence, each written before a
  // boundary of the old configuration: nothing starts there, the first group starts where the
  // new values put it.
  task automatic test_boundary();
    engine_on = 1'b1;
    move_choice = 0;

    host_write(10, 1, 32'd1400);
    host_write(10, 2, 32'd280);
    host_write(10, 3, {16'd128, 16'd128});
    host_write(10, 0, {24'd0, 4'd2, 2'b00, 1'b0, 1'b1});
    restart(10);
    run_to(55);
    host_write(10, 2, 32'd1085);
    expect_offset(10, 280, "before the boundary at 280");
    run_to(300);
    expect_offset(10, 1085, "after the boundary at 280");
    run_to(1500);
    expect_starts(10, 0, 1500, '{1085});
    expect_pop(10, 1085, 0, 1, 99, 1085);
    expect_no_skip("ST_OFFSET 280 to 1085");

    // GRI 1400 to 1500 after the set A group at 280: set B moves from 1680 to 1780
    host_write(10, 2, 32'd280);
    restart(10);
    run_to(600);
    host_write(10, 1, 32'd1500);
    run_to(2100);
    expect_starts(10, 0, 2100, '{280, 1780});
    expect_pop(10, 280, 0, 1, 99, 280);
    expect_pop(10, 1780, 1, 1, 99, 280);
    expect_no_skip("ST_GRI 1400 to 1500");

    // ENABLE 0, OFFSET 900, ENABLE 1 with one pulse, all before the set B boundary at 1680
    host_write(10, 1, 32'd1400);
    restart(10);
    run_to(600);
    host_write(10, 0, 32'd0);
    host_write(10, 2, 32'd900);
    host_write(10, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    run_to(2500);
    expect_starts(10, 0, 2500, '{280, 2300});
    expect_pop(10, 2300, 1, 1, 99, 900);
    expect_no_skip("ST_CFG and ST_OFFSET 280 to 900");
  endtask

  // Plain moves of -1 and +1, then a host ST_OFFSET write after a move and one before it.
  task automatic test_move();
    engine_on = 1'b1;
    move_choice = 2;
    host_write(3, 1, 32'd300);
    host_write(3, 2, 32'd100);
    host_write(3, 3, {16'd128, 16'd128});
    host_write(3, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    restart(3);
    planned_move[3] = -1;
    run_to(300);
    expect_offset(3, 99, "after a move of -1");
    planned_move[3] = 1;
    run_to(600);
    expect_offset(3, 100, "after a move of +1");
    planned_move[3] = -1;
    run_to(900);
    expect_starts(3, 0, 900, '{100, 399, 700});
    expect_pop(3, 399, 1, 0, -1, 99);
    expect_pop(3, 700, 0, 0, 1, 100);

    // the group at 700 ends with a move of -1, then the host writes 150: the boundary at 999
    // takes 150, and the next group is the set B start of 150 at 1050
    run_to(960);
    expect_offset(3, 99, "after a move of -1");
    host_write(3, 2, 32'd150);
    expect_offset(3, 99, "after ST_OFFSET 150, before the boundary");
    run_to(1010);
    expect_offset(3, 150, "after the boundary at 999");

    // the host writes 400 while the pass of the group at 1050 runs, which then asks for +1
    pass_held[3] = 1'b1;
    run_to(1195);
    host_write(3, 2, 32'd400);
    planned_move[3] = 1;
    pass_held[3] = 1'b0;
    run_to(1800);
    expect_offset(3, 400, "after ST_OFFSET 400 and a move of +1");
    expect_starts(3, 700, 1800, '{700, 1050, 1600});
    expect_pop(3, 1050, 1, 1, 99, 150);
    expect_pop(3, 1600, 0, 1, 99, 400);
    expect_no_skip("moves and ST_OFFSET writes");
  endtask

  // Station 13 at GRI 1300 and offset 1521, so set B starts at 221 and 2821: the group at 2821 ends with a move of -1, then
  // the host writes ST_CONSTRAINT_EW. The next group starts at 2600 + 1520 with cfg_new.
  task automatic test_move_write();
    engine_on = 1'b1;
    move_choice = 2;
    host_write(13, 1, 32'd1300);
    host_write(13, 2, 32'd1521);
    host_write(13, 3, {16'd128, 16'd128});
    host_write(13, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    restart(13);
    run_to(2700);
    planned_move[13] = -1;
    run_to(3000);
    expect_offset(13, 1520, "after a move of -1");
    host_write(13, 5, 32'd0);
    expect_offset(13, 1520, "after the move and an ST_CONSTRAINT_EW write");
    run_to(4400);
    expect_offset(13, 1520, "after the next group");
    expect_starts(13, 0, 4400, '{221, 1521, 2821, 4120});
    expect_pop(13, 2821, 1, 0, 0, 1521);
    expect_pop(13, 4120, 0, 1, 99, 1520);
    expect_no_skip("move and ST_CONSTRAINT_EW write");
  endtask

  // A receive path clear after a move of +1 restarts the station at the moved offset.
  task automatic test_move_clear();
    engine_on = 1'b1;
    move_choice = 2;
    host_write(7, 1, 32'd300);
    host_write(7, 2, 32'd100);
    host_write(7, 3, {16'd128, 16'd128});
    host_write(7, 0, {24'd0, 4'd1, 2'b00, 1'b0, 1'b1});
    restart(7);
    planned_move[7] = 1;
    run_to(290);
    expect_offset(7, 101, "after a move of +1");
    restart(7);
    expect_offset(7, 101, "after rx_clear");
    run_to(400);
    expect_starts(7, 0, 400, '{101});
    expect_pop(7, 101, 0, 1, 99, 101);
    expect_no_skip("move and rx_clear");
  endtask

  string test_name;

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

    if ($value$plusargs("test=%s", test_name)) begin
      case (test_name)
        "boundary":   test_boundary();
        "move":       test_move();
        "move_write": test_move_write();
        "move_clear": test_move_clear();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      $display("sched %s: %0d samples, %0d pops, %0d errors", test_name, sample_index, total_pops, errors);
      if (errors == 0 && total_pops > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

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
    ref_move(4, 1);
    ref_move(5, -1);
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
