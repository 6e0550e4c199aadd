// Station schedule: pulse group windows, phase code signs, shadowed configuration and the engine queue.
module sched
  import icefisher_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_clear,
  input  logic                   mb_hold,

  input  logic                   dec_valid,
  input  logic [SAMPLE_BITS-1:0] dec_ns,
  input  logic [SAMPLE_BITS-1:0] dec_ew,

  input  logic                   cfg_wr,
  input  logic [3:0]             cfg_station,
  input  logic [2:0]             cfg_index,
  input  logic [31:0]            cfg_data,
  input  logic [3:0]             cfg_rd_station,
  input  logic [2:0]             cfg_rd_index,
  output logic [31:0]            cfg_rd_data,

  input  logic                   track_done,
  input  logic [3:0]             track_station,
  input  logic [1:0]             track_move,

  output logic                   upd_valid,
  output logic [3:0]             upd_station,
  output logic [6:0]             upd_point,
  output logic                   upd_negate,
  output logic                   upd_first,
  output logic [SAMPLE_BITS-1:0] upd_ns,
  output logic [SAMPLE_BITS-1:0] upd_ew,

  input  logic                   q_ready,
  output logic                   q_valid,
  output logic [3:0]             q_station,
  output logic                   q_set,
  output logic                   q_cfg_new,
  output logic [1:0]             q_moved,
  output logic [16:0]            q_offset,

  output logic                   sched_idle,
  output logic                   overflow_event,
  output logic                   skip_event,
  output logic [STATIONS-1:0]    station_enable
);

  typedef struct packed {
    logic        enable;
    logic        master;
    logic [3:0]  pulses;
    logic [15:0] gri;
    logic [16:0] offset;
    logic [15:0] spacing;
    logic [15:0] ninth;
  } config_t;

  // Configuration sits on the ring XORed with its reset value, so every ring flop resets to
  // zero. A reset-to-one bit would cost an inverter at each of the 16 positions.
  typedef struct packed {
    config_t     active;    // stored ^ CONFIG_RESET
    config_t     shadow;    // stored ^ CONFIG_RESET
    logic        written;   // host wrote since the last copy
    logic        offset_written;
    logic [16:0] phase;     // samples mod 2*GRI
    logic [15:0] elapsed;   // samples since the window start
    logic [3:0]  window;
    logic        open;
    logic        set;       // 0 = A
    logic        valid;
  } station_t;

  localparam logic RESET_ENABLE = 1'b0;
  localparam logic [16:0] RESET_OFFSET = 17'd0;

  // Positional, in the field order of config_t.
  localparam config_t CONFIG_RESET = {
    RESET_ENABLE,
    1'b0,
    4'(RESET_PULSES),
    16'(RESET_GRI),
    RESET_OFFSET,
    16'(RESET_SPACING),
    16'(RESET_NINTH_SPACING)
  };

  localparam station_t STATION_RESET = '0;

  localparam logic [1:0] MOVE_UP = 2'b01;
  localparam logic [1:0] MOVE_DOWN = 2'b11;

  // Positions on the station ring. A station's record advances one position per cycle, so
  // every record passes the host write port and the three processing stages once in 16 cycles.
  localparam logic [3:0] WRITE_POSITION = 4'd3;
  localparam logic [3:0] FIRST_POSITION = 4'd13;
  localparam logic [3:0] COMPARE_POSITION = 4'd14;
  localparam logic [3:0] DECIDE_POSITION = 4'd15;

  function automatic logic [8:0] phase_code(logic master, logic set);
    case ({master, set})
      2'b10:   return CODE_MASTER_A;
      2'b11:   return CODE_MASTER_B;
      2'b00:   return CODE_SECONDARY_A;
      default: return CODE_SECONDARY_B;
    endcase
  endfunction

  station_t [STATIONS-1:0] ring_q;
  logic [3:0] turn_q;               // station at position 0

  // RECEIVE PATH CLEAR
  // A clear lasts 16 cycles past rx_clear so that every record passes the decide stage.
  logic [4:0] clear_count_q;
  logic       clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clear_count_q <= 5'd16;
    else if (rx_clear)
      clear_count_q <= 5'd16;
    else if (clear_count_q != 5'd0)
      clear_count_q <= clear_count_q - 5'd1;

  assign clearing = rx_clear | (clear_count_q != 5'd0);

  // HOST WRITES
  // A write waits at most 16 cycles for its station to reach the write position.
  logic        write_take;
  logic        write_pending_q;
  logic [3:0]  write_station_q;
  logic [2:0]  write_index_q;
  logic [31:0] write_data_q;
  logic        write_apply;
  logic [3:0]  write_pulses;
  logic [15:0] write_spacing;
  logic [15:0] write_ninth;
  station_t    written_record;

  always_comb begin
    write_pulses = cfg_data[7:4];
    if (cfg_data[7:4] == 4'd0)
      write_pulses = 4'd1;
    else if (cfg_data[7:4] > 4'd9)
      write_pulses = 4'd9;
    write_spacing = (cfg_data[15:0] < MIN_SPACING) ? MIN_SPACING : cfg_data[15:0];
    write_ninth = (cfg_data[31:16] < MIN_SPACING) ? MIN_SPACING : cfg_data[31:16];
  end

  assign write_take = cfg_wr && cfg_index <= 3'(CFG_INDEX_CONSTRAINT_EW);
  assign write_apply = write_pending_q && (turn_q - WRITE_POSITION == write_station_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_pending_q <= 1'b0;
    else if (write_take)
      write_pending_q <= 1'b1;
    else if (write_apply)
      write_pending_q <= 1'b0;

  // SPI frames are far longer than the wait, so a write never finds the last one still waiting.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(write_take && write_pending_q && !write_apply));

  always_ff @(posedge clk)
    if (write_take) begin
      write_station_q <= cfg_station;
      write_index_q <= cfg_index;
      case (cfg_index)
        3'(CFG_INDEX_CFG):     write_data_q <= {24'd0, write_pulses, 2'b00, cfg_data[1:0]};
        3'(CFG_INDEX_GRI):     write_data_q <= {16'd0, cfg_data[15:0]};
        3'(CFG_INDEX_OFFSET):  write_data_q <= {15'd0, cfg_data[16:0]};
        3'(CFG_INDEX_SPACING): write_data_q <= {write_ninth, write_spacing};
        default:               write_data_q <= 32'd0;
      endcase
    end

  config_t write_shadow;

  always_comb begin
    written_record = ring_q[WRITE_POSITION];
    write_shadow = written_record.shadow ^ CONFIG_RESET;
    case (write_index_q)
      3'(CFG_INDEX_CFG): begin
        write_shadow.enable = write_data_q[0];
        write_shadow.master = write_data_q[1];
        write_shadow.pulses = write_data_q[7:4];
      end
      3'(CFG_INDEX_GRI):
        write_shadow.gri = write_data_q[15:0];
      3'(CFG_INDEX_OFFSET):
        write_shadow.offset = write_data_q[16:0];
      3'(CFG_INDEX_SPACING): begin
        write_shadow.spacing = write_data_q[15:0];
        write_shadow.ninth = write_data_q[31:16];
      end
      default: ;
    endcase
    if (write_apply) begin
      written_record.written = 1'b1;
      if (write_index_q == 3'(CFG_INDEX_OFFSET))
        written_record.offset_written = 1'b1;
      written_record.shadow = write_shadow ^ CONFIG_RESET;
    end
  end

  // PER-STATION FLAGS OUTSIDE THE RING
  // A tracker move is applied to the active and shadow offsets when the station's record next
  // passes the decide stage, at most 18 cycles after the tracker ends, and the station counts as in
  // its pass until then. A host write of the offset since the last boundary drops the move.
  logic [1:0]          move_pending_q [STATIONS];
  logic                move_taken;
  logic [1:0]          moved_q [STATIONS];
  logic [STATIONS-1:0] fresh_q;       // configuration not yet seen by a pass
  logic [STATIONS-1:0] queued_q;
  logic [STATIONS-1:0] in_pass_q;

  // SWEEP CONTROL
  // A sample is swept once, in station order, starting when station 0 reaches the first stage.
  logic       sample_pending_q;
  logic       sweep_run_q;
  logic [3:0] first_station;
  logic       sweep_start;
  logic       sweep_first;

  assign first_station = turn_q - FIRST_POSITION;
  assign sweep_start = sample_pending_q && first_station == 4'd0;
  assign sweep_first = sweep_start | sweep_run_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn_q <= 4'd0;
      sample_pending_q <= 1'b0;
      sweep_run_q <= 1'b0;
    end else begin
      turn_q <= turn_q + 4'd1;
      if (clearing) begin
        sample_pending_q <= 1'b0;
        sweep_run_q <= 1'b0;
      end else begin
        sample_pending_q <= dec_valid | (sample_pending_q & ~sweep_start);
        sweep_run_q <= sweep_first && first_station != 4'd15;
      end
    end

  always_ff @(posedge clk)
    if (dec_valid) begin
      upd_ns <= dec_ns;
      upd_ew <= dec_ew;
    end

  // STAGE 1: MOVED OFFSET, WRAP AND WINDOW FLAGS
  station_t    first_record;
  config_t     first_active;
  config_t     first_shadow;
  logic        first_pending;
  logic [1:0]  first_move;
  logic [16:0] offset_top;
  logic [16:0] offset_up;
  logic [16:0] offset_down;
  logic [16:0] offset_moved;
  logic [16:0] shadow_top;
  logic [16:0] shadow_up;
  logic [16:0] shadow_down;
  logic [16:0] shadow_moved;
  logic [17:0] phase_next;
  logic [15:0] distance;
  logic        last_window;
  logic [8:0]  first_code;

  assign first_record = ring_q[FIRST_POSITION];
  assign first_active = first_record.active ^ CONFIG_RESET;
  assign first_shadow = first_record.shadow ^ CONFIG_RESET;
  assign first_pending = move_pending_q[first_station][0];
  assign first_move = (first_pending && !first_record.offset_written) ? move_pending_q[first_station] : 2'b00;

  always_comb begin
    offset_top = {first_active.gri, 1'b0} - 17'd1;
    offset_up = (first_active.offset == offset_top) ? 17'd0 : first_active.offset + 17'd1;
    offset_down = (first_active.offset == 17'd0) ? offset_top : first_active.offset - 17'd1;
    case (first_move)
      MOVE_UP:   offset_moved = offset_up;
      MOVE_DOWN: offset_moved = offset_down;
      default:   offset_moved = first_active.offset;
    endcase
    shadow_top = {first_shadow.gri, 1'b0} - 17'd1;
    shadow_up = (first_shadow.offset == shadow_top) ? 17'd0 : first_shadow.offset + 17'd1;
    shadow_down = (first_shadow.offset == 17'd0) ? shadow_top : first_shadow.offset - 17'd1;
    case (first_move)
      MOVE_UP:   shadow_moved = shadow_up;
      MOVE_DOWN: shadow_moved = shadow_down;
      default:   shadow_moved = first_shadow.offset;
    endcase
    phase_next = {1'b0, first_record.phase} + 18'd1;
    distance = (first_record.window == 4'd7) ? first_active.ninth : first_active.spacing;
    last_window = first_record.window == first_active.pulses - 4'd1;
    first_code = phase_code(first_active.master, first_record.set);
  end

  logic        compare_sweep_q;
  logic        compare_pending_q;
  logic [1:0]  compare_move_q;
  logic [16:0] compare_offset_q;
  logic [16:0] compare_shadow_offset_q;
  logic [17:0] compare_phase_gri_q;
  logic [17:0] compare_phase_shadow_gri_q;
  logic        compare_wrap_active_q;
  logic        compare_wrap_shadow_q;
  logic        compare_in_window_q;
  logic        compare_advance_q;
  logic        compare_end_q;
  logic        compare_negate_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      compare_sweep_q <= 1'b0;
    else
      compare_sweep_q <= sweep_first & ~clearing;

  always_ff @(posedge clk) begin
    compare_pending_q <= first_pending;
    compare_move_q <= first_move;
    compare_offset_q <= offset_moved;
    compare_shadow_offset_q <= shadow_moved;
    compare_phase_gri_q <= {1'b0, first_record.phase} + {2'b00, first_active.gri};
    compare_phase_shadow_gri_q <= {1'b0, first_record.phase} + {2'b00, first_shadow.gri};
    compare_wrap_active_q <= phase_next >= {1'b0, first_active.gri, 1'b0};
    compare_wrap_shadow_q <= phase_next >= {1'b0, first_shadow.gri, 1'b0};
    compare_in_window_q <= first_record.elapsed[15:7] == 9'd0;
    compare_advance_q <= !last_window && first_record.elapsed + 16'd1 == distance;
    compare_end_q <= last_window && first_record.elapsed == 16'd127;
    compare_negate_q <= first_code[first_record.window];
  end

  // STAGE 2: GROUP BOUNDARY COMPARE
  // Group B sits GRI away from group A in either direction, which is (OFFSET + GRI) mod 2*GRI. The
  // shadow is compared too, for the start test after a copy at the boundary.
  station_t compare_record;
  config_t  compare_active;
  config_t  compare_shadow;
  logic     hit_a;
  logic     hit_b;
  logic     hit_shadow_a;
  logic     hit_shadow_b;

  assign compare_record = ring_q[COMPARE_POSITION];
  assign compare_active = compare_record.active ^ CONFIG_RESET;
  assign compare_shadow = compare_record.shadow ^ CONFIG_RESET;
  assign hit_a = compare_record.phase == compare_offset_q;
  assign hit_b = ({1'b0, compare_record.phase} == {1'b0, compare_offset_q} + {2'b00, compare_active.gri})
               || (compare_phase_gri_q == {1'b0, compare_offset_q});
  assign hit_shadow_a = compare_record.phase == compare_shadow_offset_q;
  assign hit_shadow_b = ({1'b0, compare_record.phase} == {1'b0, compare_shadow_offset_q} + {2'b00, compare_shadow.gri})
                      || (compare_phase_shadow_gri_q == {1'b0, compare_shadow_offset_q});

  logic        decide_sweep_q;
  logic        decide_pending_q;
  logic [1:0]  decide_move_q;
  logic [16:0] decide_offset_q;
  logic [16:0] decide_shadow_offset_q;
  logic        decide_hit_a_q;
  logic        decide_hit_b_q;
  logic        decide_hit_shadow_a_q;
  logic        decide_hit_shadow_b_q;
  logic        decide_wrap_active_q;
  logic        decide_wrap_shadow_q;
  logic        decide_in_window_q;
  logic        decide_advance_q;
  logic        decide_end_q;
  logic        decide_negate_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      decide_sweep_q <= 1'b0;
    else
      decide_sweep_q <= compare_sweep_q & ~clearing;

  always_ff @(posedge clk) begin
    decide_pending_q <= compare_pending_q;
    decide_move_q <= compare_move_q;
    decide_offset_q <= compare_offset_q;
    decide_shadow_offset_q <= compare_shadow_offset_q;
    decide_hit_a_q <= hit_a;
    decide_hit_b_q <= hit_b;
    decide_hit_shadow_a_q <= hit_shadow_a;
    decide_hit_shadow_b_q <= hit_shadow_b;
    decide_wrap_active_q <= compare_wrap_active_q;
    decide_wrap_shadow_q <= compare_wrap_shadow_q;
    decide_in_window_q <= compare_in_window_q;
    decide_advance_q <= compare_advance_q;
    decide_end_q <= compare_end_q;
    decide_negate_q <= compare_negate_q;
  end

  // STAGE 3: DECIDE AND WRITE BACK
  station_t   ring_record;
  station_t   decide_record;
  station_t   next_record;
  config_t    decide_active;
  config_t    next_active;
  logic [3:0] decide_station;
  logic       processing;
  logic       group_open;
  logic       busy;
  logic       boundary;
  logic       start_ok;
  logic       copy;
  logic       apply_move;
  logic       start_set;
  logic       start;
  logic       request;
  logic       group_valid;
  logic [3:0] slots_used;
  logic [3:0] slots_q;
  logic       stacked;
  logic       overflow;
  logic       push;
  logic [8:0] start_code;

  // MOVE
  // The compare stage already tested this sample's boundary with the moved offsets.
  assign ring_record = ring_q[DECIDE_POSITION];
  assign apply_move = decide_move_q[0] & ~clearing;
  assign move_taken = decide_pending_q;

  always_comb begin
    decide_record = ring_record;
    if (apply_move) begin
      decide_record.active.offset = decide_offset_q ^ RESET_OFFSET;
      decide_record.shadow.offset = decide_shadow_offset_q ^ RESET_OFFSET;
    end
  end

  assign decide_active = decide_record.active ^ CONFIG_RESET;
  assign decide_station = turn_q - DECIDE_POSITION;
  assign processing = decide_sweep_q & ~clearing;
  assign group_open = decide_record.open & ~mb_hold;
  assign busy = decide_record.open | queued_q[decide_station] | (in_pass_q[decide_station] & ~decide_pending_q);
  assign slots_used = (decide_station == 4'd0) ? 4'd0 : slots_q;

  always_comb begin
    next_record = decide_record;
    next_record.open = group_open;
    boundary = 1'b0;
    start_ok = 1'b0;
    copy = 1'b0;
    start_set = 1'b0;
    start = 1'b0;
    request = 1'b0;
    group_valid = 1'b0;
    stacked = 1'b0;
    overflow = 1'b0;
    push = 1'b0;
    start_code = '0;
    next_active = decide_active;

    if (clearing) begin
      next_record = STATION_RESET;
      next_record.shadow = decide_record.shadow;
      next_record.active = decide_record.shadow;
    end else if (processing && !decide_active.enable) begin
      // A disabled station takes its shadow on the next sample and starts counting after it.
      copy = decide_record.written;
      if (decide_record.written)
        next_record.active = decide_record.shadow;
      next_record.written = 1'b0;
      next_record.offset_written = 1'b0;
      next_record.phase = 17'd0;
    end else if (processing) begin
      boundary = (decide_hit_a_q | decide_hit_b_q) & ~mb_hold;
      start_ok = boundary & ~busy;
      copy = start_ok & decide_record.written;

      // CONFIGURATION AT THE BOUNDARY
      // After a copy the start test is made again with the copied offset and GRI.
      if (copy) begin
        next_record.active = decide_record.shadow;
        next_record.written = 1'b0;
        next_record.offset_written = 1'b0;
      end
      next_active = next_record.active ^ CONFIG_RESET;
      if (copy) begin
        start = start_ok & next_active.enable & (decide_hit_shadow_a_q | decide_hit_shadow_b_q);
        start_set = decide_hit_shadow_b_q;
      end else begin
        start = start_ok & next_active.enable;
        start_set = decide_hit_b_q;
      end
      start_code = phase_code(next_active.master, start_set);

      // WINDOW AND SLOT
      request = start | (group_open & decide_in_window_q);
      group_valid = start | decide_record.valid;
      stacked = request & group_valid & (slots_used != 4'(MAX_WINDOWS));
      overflow = request & group_valid & (slots_used == 4'(MAX_WINDOWS));

      // GROUP PROGRESS
      if (start) begin
        next_record.open = 1'b1;
        next_record.set = start_set;
        next_record.window = 4'd0;
        next_record.elapsed = 16'd1;
        next_record.valid = ~overflow;
      end else if (group_open) begin
        next_record.valid = decide_record.valid & ~overflow;
        if (decide_end_q) begin
          next_record.open = 1'b0;
          push = decide_record.valid & ~overflow;
        end else if (decide_advance_q) begin
          next_record.window = decide_record.window + 4'd1;
          next_record.elapsed = 16'd0;
        end else begin
          next_record.elapsed = decide_record.elapsed + 16'd1;
        end
      end

      // PHASE COUNTER
      if (!next_active.enable)
        next_record.phase = 17'd0;
      else if (copy ? decide_wrap_shadow_q : decide_wrap_active_q)
        next_record.phase = 17'd0;
      else
        next_record.phase = decide_record.phase + 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slots_q <= 4'd0;
    else if (processing)
      slots_q <= slots_used + 4'(stacked);

  // RING
  // MBIST hold abandons every open group wherever its record is on the ring.
  station_t [STATIONS-1:0] shifted;
  station_t shift_one;

  always_comb begin
    shifted[0] = next_record;
    for (int position = 1; position < STATIONS; position++) begin
      shift_one = (position == int'(WRITE_POSITION) + 1) ? written_record : ring_q[position-1];
      shift_one.open = shift_one.open & ~mb_hold;
      shifted[position] = shift_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int position = 0; position < STATIONS; position++)
        ring_q[position] <= STATION_RESET;
    end else begin
      for (int position = 0; position < STATIONS; position++)
        ring_q[position] <= shifted[position];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      station_enable <= '0;
    else
      station_enable[decide_station] <= next_record.active.enable ^ RESET_ENABLE;

  // UPDATE REQUEST AND EVENTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      upd_valid <= 1'b0;
      overflow_event <= 1'b0;
      skip_event <= 1'b0;
    end else begin
      upd_valid <= processing & stacked;
      overflow_event <= processing & overflow;
      skip_event <= processing & boundary & busy;
    end

  always_ff @(posedge clk) begin
    upd_station <= decide_station;
    upd_point <= start ? 7'd0 : decide_record.elapsed[6:0];
    upd_negate <= start ? start_code[0] : decide_negate_q;
    upd_first <= start | (decide_record.window == 4'd0);
  end

  // ENGINE QUEUE
  // Groups are queued in the order they end, and within one sample in station order.
  logic [3:0] queue_q [STATIONS];
  logic [3:0] queue_head_q;
  logic [3:0] queue_tail_q;
  logic [4:0] queue_count_q;
  logic       pop;
  station_t   head_record;

  assign q_valid = (queue_count_q != 5'd0) & ~mb_hold;
  assign q_station = queue_q[queue_head_q];
  assign pop = q_valid & q_ready;
  assign head_record = ring_q[turn_q - q_station];
  assign q_set = head_record.set;
  assign q_offset = head_record.active.offset ^ RESET_OFFSET;
  assign q_cfg_new = fresh_q[q_station];
  assign q_moved = moved_q[q_station];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head_q <= 4'd0;
      queue_tail_q <= 4'd0;
      queue_count_q <= 5'd0;
    end else if (rx_clear || mb_hold) begin
      queue_head_q <= 4'd0;
      queue_tail_q <= 4'd0;
      queue_count_q <= 5'd0;
    end else begin
      if (push)
        queue_tail_q <= queue_tail_q + 4'd1;
      if (pop)
        queue_head_q <= queue_head_q + 4'd1;
      queue_count_q <= queue_count_q + 5'(push) - 5'(pop);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int entry = 0; entry < STATIONS; entry++)
        queue_q[entry] <= 4'd0;
    end else if (push) begin
      queue_q[queue_tail_q] <= decide_station;
    end

  // STATION FLAGS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        move_pending_q[s] <= 2'b00;
        moved_q[s] <= 2'b00;
      end
      fresh_q <= '1;
      queued_q <= '0;
      in_pass_q <= '0;
    end else if (rx_clear) begin
      for (int s = 0; s < STATIONS; s++) begin
        move_pending_q[s] <= 2'b00;
        moved_q[s] <= 2'b00;
      end
      fresh_q <= '1;
      queued_q <= '0;
      in_pass_q <= '0;
    end else begin
      if (move_taken)
        move_pending_q[decide_station] <= 2'b00;
      if (track_done)
        move_pending_q[track_station] <= track_move[0] ? track_move : 2'b00;

      // A move stands through a copy unless the host's offset replaced it.
      if (copy)
        fresh_q[decide_station] <= 1'b1;
      if (apply_move)
        moved_q[decide_station] <= decide_move_q;
      else if (copy && decide_record.offset_written)
        moved_q[decide_station] <= 2'b00;

      // A queued group that MBIST abandons has carried the station's marks.
      if (mb_hold) begin
        queued_q <= '0;
        for (int s = 0; s < STATIONS; s++)
          if (queued_q[s]) begin
            fresh_q[s] <= 1'b0;
            moved_q[s] <= 2'b00;
          end
      end else if (push) begin
        queued_q[decide_station] <= 1'b1;
      end

      if (track_done && !track_move[0])
        in_pass_q[track_station] <= 1'b0;
      if (move_taken)
        in_pass_q[decide_station] <= 1'b0;

      if (pop) begin
        queued_q[q_station] <= 1'b0;
        in_pass_q[q_station] <= 1'b1;
        fresh_q[q_station] <= 1'b0;
        moved_q[q_station] <= 2'b00;
      end
    end

  // STATUS
  logic any_open;

  always_comb begin
    any_open = 1'b0;
    for (int position = 0; position < STATIONS; position++)
      any_open = any_open | ring_q[position].open;
  end

  assign sched_idle = ~any_open & (queue_count_q == 5'd0) & ~upd_valid;

  // CONFIGURATION READ
  station_t read_record;
  config_t  read_active;
  config_t  read_shadow;
  logic     read_pending;
  logic [3:0] read_position_q;

  // The station's ring position is computed a cycle ahead, so the read data is valid from the
  // second cycle of a read; regs samples it there.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_position_q <= 4'd0;
    else
      read_position_q <= turn_q + 4'd1 - cfg_rd_station;

  assign read_record = ring_q[read_position_q];
  assign read_active = read_record.active ^ CONFIG_RESET;
  assign read_shadow = read_record.shadow ^ CONFIG_RESET;
  assign read_pending = write_pending_q && write_station_q == cfg_rd_station && write_index_q == cfg_rd_index
                        && cfg_rd_index != 3'(CFG_INDEX_OFFSET);

  always_comb begin
    case (cfg_rd_index)
      3'(CFG_INDEX_CFG):
        cfg_rd_data = {24'd0, read_shadow.pulses, 2'b00, read_shadow.master, read_shadow.enable};
      3'(CFG_INDEX_GRI):
        cfg_rd_data = {16'd0, read_shadow.gri};
      3'(CFG_INDEX_OFFSET):
        cfg_rd_data = {15'd0, read_active.offset};
      3'(CFG_INDEX_SPACING):
        cfg_rd_data = {read_shadow.ninth, read_shadow.spacing};
      default:
        cfg_rd_data = 32'd0;
    endcase
    if (read_pending)
      cfg_rd_data = write_data_q;
  end

endmodule
