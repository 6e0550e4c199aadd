// Tracks each station's standard zero crossing, updates its loop state and builds its TOA record.
module track
  import icefisher_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic rx_clear,
  input  logic mb_clear_valid,
  input  logic [6:0] track_point,
  input  logic [15:0] lock_mask,

  input  logic y_valid,
  input  logic [15:0] y,
  input  logic [6:0] y_point,
  input  logic [3:0] y_station,
  input  logic y_set,
  input  logic y_cfg_new,
  input  logic [1:0] y_moved,
  input  logic [16:0] y_offset,
  output logic y_ready,

  output logic tmem_req,
  output logic tmem_write,
  output logic [5:0] tmem_addr,
  output logic [63:0] tmem_wdata,
  input  logic [63:0] tmem_rdata,
  input  logic tmem_rdata_valid,

  output logic rec_valid,
  output logic [63:0] rec_data,
  output logic track_done,
  output logic [3:0] track_station,
  output logic [1:0] track_move,
  output logic track_idle,
  output logic sts_lock,
  output logic lock_change
);

  // The tmem read answers two cycles after its request and the prediction takes two more, so the
  // search sees the stream four cycles late and has the prediction before it looks at y[1].
  localparam int DELAY = 4;

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    DIVIDE,
    ERROR,
    ADJUST,
    LIMIT,
    FINISH,
    WRITE,
    DONE
  } state_t;

  state_t state_q;
  logic y_ready_q;
  logic [STATIONS-1:0] station_valid_q;
  logic [STATIONS-1:0] station_locked_q;

  // PASS ATTRIBUTES
  logic [3:0] station_q;
  logic set_q;
  logic [1:0] moved_q;
  logic [16:0] offset_q;

  // LOOP STATE
  logic init_q;                  // defaults instead of the tmem word
  logic load_wait_q;             // tmem read in flight
  logic loaded_q;
  logic pred_ready_q;
  logic [17:0] pos_q;
  logic [16:0] rate_q;
  logic [7:0] lock_count_q;
  logic locked_q;
  logic [15:0] group_count_q;
  logic [16:0] pred_q;

  // SEARCH AND DIVISION
  logic [DELAY-1:0] delay_valid_q;
  logic [15:0] delay_y_q [DELAY];
  logic [6:0] delay_point_q [DELAY];
  logic [15:0] prev_q;
  logic found_q;
  logic [6:0] cross_point_q;
  logic [15:0] remainder_q;
  logic [15:0] divisor_q;        // y[n] - y[n-1], also the record's quality
  logic [6:0] quotient_q;
  logic [2:0] divide_step_q;

  // RESULTS
  logic [17:0] error_q;
  logic [1:0] move_q;
  logic [23:0] toa_q;
  logic tmem_req_q;
  logic tmem_write_q;
  logic [5:0] tmem_addr_q;
  logic sts_lock_q;
  logic lock_change_q;

  // CLOCK GATE
  logic gclk;
  logic clock_enable;

  assign clock_enable = state_q != IDLE || (y_valid && y_point == 7'd0) || mb_clear_valid || y_ready_q == rx_clear;

  clk_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // PASS CONTROL
  logic start;
  logic fetch;
  logic hit;
  logic search_close;

  assign start = y_valid && y_ready_q && y_point == 7'd0;
  assign fetch = station_valid_q[y_station] && !y_cfg_new;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (rx_clear) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= SEARCH;
        end
        SEARCH: begin
          if (hit)
            state_q <= DIVIDE;
          else if (search_close)
            state_q <= ERROR;
        end
        DIVIDE: begin
          if (divide_step_q == 3'd6)
            state_q <= ERROR;
        end
        ERROR: state_q <= ADJUST;
        ADJUST: state_q <= LIMIT;
        LIMIT: state_q <= FINISH;
        FINISH: state_q <= WRITE;
        WRITE: begin
          if (tmem_addr_q[1:0] == 2'd3)
            state_q <= DONE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // y_ready stays high from idle until a y[0] is taken, so a pass started while it is high always
  // finds the tracker ready.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      y_ready_q <= 1'b0;
    else if (state_q == IDLE)
      y_ready_q <= !rx_clear && !start;
    else
      y_ready_q <= !rx_clear && state_q == DONE;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      station_q <= 4'd0;
    else if (start)
      station_q <= y_station;
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      set_q <= y_set;
      moved_q <= y_moved;
      offset_q <= y_offset;
    end
  end

  // STATE LOAD AND PREDICTION
  logic source_ready;
  logic [15:0] source_pos;
  logic [15:0] source_rate;

  assign source_ready = init_q || (load_wait_q && tmem_rdata_valid);
  assign source_pos = init_q ? {2'd0, track_point, 7'd0} : tmem_rdata[63:48];
  assign source_rate = init_q ? 16'd0 : tmem_rdata[47:32];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 1'b0;
      load_wait_q <= 1'b0;
      loaded_q <= 1'b0;
      pred_ready_q <= 1'b0;
    end else if (rx_clear) begin
      init_q <= 1'b0;
      load_wait_q <= 1'b0;
      loaded_q <= 1'b0;
      pred_ready_q <= 1'b0;
    end else if (start) begin
      init_q <= !fetch;
      load_wait_q <= fetch;
      loaded_q <= 1'b0;
      pred_ready_q <= 1'b0;
    end else if (source_ready) begin
      init_q <= 1'b0;
      load_wait_q <= 1'b0;
      loaded_q <= 1'b1;
    end else if (loaded_q) begin
      loaded_q <= 1'b0;
      pred_ready_q <= 1'b1;
    end
  end

  // Saturation needs the sum two bits wider than the stored 16 bits.
  logic [17:0] pos_sum;
  logic [16:0] rate_sum;
  logic pos_fits;
  logic rate_fits;
  logic [15:0] pos_limited;
  logic [15:0] rate_limited;
  logic near;
  logic [13:0] measured;

  assign pos_sum = {pred_q[16], pred_q} + {{2{error_q[17]}}, error_q[17:2]};
  assign rate_sum = rate_q + {{3{error_q[17]}}, error_q[17:4]};
  assign near = error_q[17:6] == '0 || (error_q[17:6] == '1 && error_q[5:0] != '0);
  assign measured = {cross_point_q - 7'd1, quotient_q};

  assign pos_fits = pos_q[17:15] == 3'b000 || pos_q[17:15] == 3'b111;
  assign pos_limited = pos_fits ? pos_q[15:0] : {pos_q[17], {15{!pos_q[17]}}};
  assign rate_fits = rate_q[16] == rate_q[15];
  assign rate_limited = rate_fits ? rate_q[15:0] : {rate_q[16], {15{!rate_q[16]}}};

  always_ff @(posedge gclk) begin
    // A pass from defaults starts at the nominal point of a window that already sits at the moved
    // offset, so the move is taken off a stored pos only.
    if (source_ready) begin
      pos_q <= {{2{source_pos[15]}}, source_pos} - (init_q ? 18'd0 : {{9{moved_q[1]}}, moved_q, 7'd0});
      rate_q <= {source_rate[15], source_rate};
      lock_count_q <= init_q ? 8'd0 : tmem_rdata[31:24];
      group_count_q <= init_q ? 16'd0 : tmem_rdata[15:0];
    end

    if (loaded_q)
      pred_q <= pos_q[16:0] + rate_q;

    if (state_q == ERROR)
      error_q <= found_q ? {4'd0, measured} - {pred_q[16], pred_q} : 18'd0;

    if (state_q == ADJUST) begin
      pos_q <= pos_sum;
      rate_q <= rate_sum;
      if (!found_q || !near)
        lock_count_q <= 8'd0;
      else if (lock_count_q != 8'd255)
        lock_count_q <= lock_count_q + 8'd1;
    end

    if (state_q == LIMIT) begin
      pos_q <= {{2{pos_limited[15]}}, pos_limited};
      rate_q <= {rate_limited[15], rate_limited};
      locked_q <= lock_count_q >= 8'd4;
      group_count_q <= group_count_q + 16'd1;
    end
  end

  // DELAY LINE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      delay_valid_q <= '0;
    else if (rx_clear)
      delay_valid_q <= '0;
    else
      delay_valid_q <= {delay_valid_q[DELAY-2:0], start || (y_valid && state_q == SEARCH)};
  end

  always_ff @(posedge gclk) begin
    delay_y_q[0] <= y;
    delay_point_q[0] <= y_point;
    for (int i = 1; i < DELAY; i++) begin
      delay_y_q[i] <= delay_y_q[i-1];
      delay_point_q[i] <= delay_point_q[i-1];
    end
  end

  // CROSSING SEARCH
  // Candidates k-1 to k+2 are searched in rising order, so the first one in the stream wins.
  logic probe_valid;
  logic [15:0] probe_y;
  logic [6:0] probe_point;
  logic signed [10:0] window_index;
  logic in_window;
  logic beyond;

  assign probe_valid = delay_valid_q[DELAY-1] && state_q == SEARCH;
  assign probe_y = delay_y_q[DELAY-1];
  assign probe_point = delay_point_q[DELAY-1];
  assign window_index = $signed({4'd0, probe_point}) - $signed({pred_q[16], pred_q[16:7]}) + 11'sd1;
  assign in_window = window_index[10:2] == '0;
  assign beyond = window_index >= 11'sd3;
  assign hit = probe_valid && pred_ready_q && probe_point != 7'd0 && in_window && prev_q[15] && !probe_y[15];
  assign search_close = probe_valid && pred_ready_q && (beyond || probe_point == 7'd127);

  always_ff @(posedge gclk) begin
    if (probe_valid)
      prev_q <= probe_y;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      found_q <= 1'b0;
    else if (start)
      found_q <= 1'b0;
    else if (hit)
      found_q <= 1'b1;
  end

  // DIVISION
  // q = floor(128 * a / d) with a = -y[n-1] <= d = y[n] - y[n-1]; a = d walks to 127, which is the clamp.
  logic [17:0] trial;
  logic fits;

  assign trial = {1'b0, remainder_q, 1'b0} - {2'd0, divisor_q};
  assign fits = !trial[17];

  always_ff @(posedge gclk) begin
    if (start)
      divisor_q <= 16'd0;
    else if (hit)
      divisor_q <= probe_y - prev_q;

    if (hit) begin
      cross_point_q <= probe_point;
      remainder_q <= 16'd0 - prev_q;
      divide_step_q <= 3'd0;
    end else if (state_q == DIVIDE) begin
      remainder_q <= fits ? trial[15:0] : {remainder_q[14:0], 1'b0};
      quotient_q <= {quotient_q[5:0], fits};
      divide_step_q <= divide_step_q + 3'd1;
    end
  end

  // MOVE REQUEST AND TOA
  logic signed [16:0] distance;

  assign distance = $signed({pos_q[15], pos_q[15:0]}) - $signed({3'd0, track_point, 7'd0});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      move_q <= 2'b00;
    end else if (state_q == FINISH) begin
      if (distance >= 17'sd128)
        move_q <= 2'b01;
      else if (distance <= -17'sd128)
        move_q <= 2'b11;
      else
        move_q <= 2'b00;
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == FINISH)
      toa_q <= {offset_q, 7'd0} + {{8{pos_q[15]}}, pos_q[15:0]};
  end

  // TMEM
  // Word 4s holds the loop state and words 4s+1 to 4s+3 are written as zeros.
  logic [63:0] state_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tmem_req_q <= 1'b0;
      tmem_write_q <= 1'b0;
      tmem_addr_q <= 6'd0;
    end else if (rx_clear) begin
      tmem_req_q <= 1'b0;
    end else if (start) begin
      tmem_req_q <= fetch;
      tmem_write_q <= 1'b0;
      tmem_addr_q <= {y_station, 2'd0};
    end else if (state_q == FINISH) begin
      tmem_req_q <= 1'b1;
      tmem_write_q <= 1'b1;
      tmem_addr_q <= {station_q, 2'd0};
    end else if (state_q == WRITE && tmem_addr_q[1:0] != 2'd3) begin
      tmem_addr_q <= tmem_addr_q + 6'd1;
    end else begin
      tmem_req_q <= 1'b0;
    end
  end

  assign tmem_req = tmem_req_q;
  assign tmem_write = tmem_write_q;
  assign tmem_addr = tmem_addr_q;
  assign state_word = {pos_q[15:0], rate_q[15:0], lock_count_q, locked_q, 7'd0, group_count_q};
  assign tmem_wdata = tmem_addr_q[1:0] == 2'd0 ? state_word : 64'd0;

  // STATION BITS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid_q <= '0;
      station_locked_q <= '0;
    end else if (rx_clear || mb_clear_valid) begin
      station_valid_q <= '0;
      station_locked_q <= '0;
    end else if (state_q == DONE) begin
      station_valid_q[station_q] <= 1'b1;
      station_locked_q[station_q] <= locked_q;
    end
  end

  // LOCK STATUS
  // Kept on the free clock because LOCK_MASK can change while the tracker sleeps.
  logic all_locked;

  assign all_locked = lock_mask != '0 && (station_locked_q & lock_mask) == lock_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_lock_q <= 1'b0;
      lock_change_q <= 1'b0;
    end else begin
      sts_lock_q <= all_locked;
      lock_change_q <= all_locked != sts_lock_q;
    end
  end

  // OUTPUTS
  assign y_ready = y_ready_q && !rx_clear;
  assign rec_valid = state_q == DONE && !rx_clear;
  assign rec_data = {station_q, set_q, locked_q, found_q, 1'b0, group_count_q, toa_q, divisor_q};
  assign track_done = state_q == DONE && !rx_clear;
  assign track_station = station_q;
  assign track_move = move_q;
  assign track_idle = state_q == IDLE;
  assign sts_lock = sts_lock_q;
  assign lock_change = lock_change_q;

  // LATENCY CHECK
  always @(posedge clk) begin
    if (rst_n && probe_valid && probe_point != 7'd0)
      assert (pred_ready_q);
  end

endmodule
