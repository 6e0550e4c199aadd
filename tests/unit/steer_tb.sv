// Unit testbench of the steering engine against a literal integer model of the pass.
`timescale 1ns / 1ps

module steer_tb;
  import icefisher_pkg::*;

  parameter int MULTIPLIERS = STEER_MULTIPLIERS;

  // Six multipliers lengthen the loop by one point, see the engine's slot layout.
  localparam int LMS_DELAY = (MULTIPLIERS == 6) ? 3 : 2;

  // BENCH SETTINGS
  int unsigned seed;
  string       test;
  int          ack_percent;        // chance that the stack takes a read in a cycle
  int          extra_latency;      // added to the bus delay of every bank
  int          ready_percent;      // chance that the tracker is ready again in a cycle
  int          errors;
  int          passes_done;
  longint      cycle;

  // DUT PORTS
  logic          clk;
  logic          rst_n;
  logic          rx_clear;
  logic          mb_clear_valid;
  logic [3:0]    stack_shift;
  logic [3:0]    mu_shift;
  logic [1023:0] constraint_flat;
  logic          q_valid;
  logic [3:0]    q_station;
  logic          q_set;
  logic          q_cfg_new;
  logic [1:0]    q_moved;
  logic [16:0]   q_offset;
  logic          q_ready;
  logic          rd_req;
  logic [3:0]    rd_station;
  logic [6:0]    rd_point;
  logic          rd_ack;
  logic          rd_data_valid;
  logic [63:0]   rd_data;
  logic          wmem_req;
  logic          wmem_write;
  logic [5:0]    wmem_addr;
  logic [63:0]   wmem_wdata;
  logic [63:0]   wmem_rdata;
  logic          wmem_rdata_valid;
  logic          y_ready;
  logic          y_valid;
  logic [15:0]   y;
  logic [6:0]    y_point;
  logic [3:0]    y_station;
  logic          y_set;
  logic          y_cfg_new;
  logic [1:0]    y_moved;
  logic [16:0]   y_offset;
  logic          steer_idle;
  logic [15:0]   station_valid;

  steer #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .rx_clear         (rx_clear),
    .mb_clear_valid   (mb_clear_valid),
    .stack_shift      (stack_shift),
    .mu_shift         (mu_shift),
    .constraint_flat  (constraint_flat),
    .q_valid          (q_valid),
    .q_station        (q_station),
    .q_set            (q_set),
    .q_cfg_new        (q_cfg_new),
    .q_moved          (q_moved),
    .q_offset         (q_offset),
    .q_ready          (q_ready),
    .rd_req           (rd_req),
    .rd_station       (rd_station),
    .rd_point         (rd_point),
    .rd_ack           (rd_ack),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .wmem_req         (wmem_req),
    .wmem_write       (wmem_write),
    .wmem_addr        (wmem_addr),
    .wmem_wdata       (wmem_wdata),
    .wmem_rdata       (wmem_rdata),
    .wmem_rdata_valid (wmem_rdata_valid),
    .y_ready          (y_ready),
    .y_valid          (y_valid),
    .y                (y),
    .y_point          (y_point),
    .y_station        (y_station),
    .y_set            (y_set),
    .y_cfg_new        (y_cfg_new),
    .y_moved          (y_moved),
    .y_offset         (y_offset),
    .steer_idle       (steer_idle),
    .station_valid    (station_valid)
  );

  // CLOCK
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REFERENCE MODEL
  // The pass as the specification writes it, in 64-bit integers, one point after the other.
  int          stack_ns [16][128];
  int          stack_ew [16][128];
  int          constraint_reg [16][4];

  int          state_w [16][4];      // what wmem should hold after each station's last pass
  int          state_f [16][4];
  int          state_c [16][4];
  longint      state_out [16];
  longint      state_ref [16];
  bit          model_valid [16];

  int          expect_y [16][128];
  int          expect_w [16][4];
  int          expect_f [16][4];
  int          expect_c [16][4];
  longint      expect_out [16];
  longint      expect_ref [16];
  bit          expect_set [16];
  bit          expect_cfg_new [16];
  bit [1:0]    expect_moved [16];
  bit [16:0]   expect_offset [16];
  bit          in_pass [16];
  int          next_point [16];
  int          words_written [16];
  int          written_w [16][4];    // weights of the last word 0 written
  int          seen_y [16][128];     // y of the last pass

  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic longint sat30(input longint value);
    if (value > 64'sd536870911) begin
      return 64'sd536870911;
    end
    if (value < -64'sd536870912) begin
      return -64'sd536870912;
    end
    return value;
  endfunction

  // z / 2^k to nearest, halves up
  function automatic longint rnd(input longint z, input int k);
    if (k == 0) begin
      return z;
    end
    return (z >>> k) + ((z >>> (k - 1)) & 64'sd1);
  endfunction

  function automatic longint sat32u(input longint value);
    return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
  endfunction

  function automatic longint magnitude(input int value);
    return (value < 0) ? -longint'(value) : longint'(value);
  endfunction

  // Weights are kept as full values U = W * 2^14 + F. y and the constraint sums use W = U >>> 14.
  task automatic model_pass(input int s, input bit defaults, input int shift, input int mu);
    int a_ns [-1:127];
    int a_ew [-1:127];
    longint u [4];
    longint history [128][4];  // full weights after the update of each late point
    int c [4];
    int w [4];
    longint gain_sum;
    int e;
    longint out_energy;
    longint ref_energy;
    a_ns[-1] = 0;
    a_ew[-1] = 0;
    for (int n = 0; n < 128; n++) begin
      a_ns[n] = sat16(longint'(stack_ns[s][n] >>> shift));
      a_ew[n] = sat16(longint'(stack_ew[s][n] >>> shift));
    end
    for (int i = 0; i < 4; i++) begin
      if (defaults) begin
        u[i] = longint'(constraint_reg[s][i]) * 16384;
        c[i] = constraint_reg[s][i];
      end else begin
        u[i] = longint'(state_w[s][i]) * 16384 + longint'(state_f[s][i]);
        c[i] = state_c[s][i];
      end
    end
    out_energy = defaults ? 0 : state_out[s];
    ref_energy = defaults ? 0 : state_ref[s];

    // POINTS
    for (int n = 0; n < 128; n++) begin
      int x [4];
      longint used [4];
      longint sum;
      int y_n;
      x[0] = a_ns[n];
      x[1] = a_ns[n-1];
      x[2] = a_ew[n];
      x[3] = a_ew[n-1];
      // delayed LMS: the initial weights plus the updates of late points j <= n - delay
      for (int i = 0; i < 4; i++) begin
        used[i] = (n - LMS_DELAY >= LATE_START) ? history[n-LMS_DELAY][i] : u[i];
      end
      sum = 0;
      for (int i = 0; i < 4; i++) begin
        sum += (used[i] >>> 14) * longint'(x[i]);
      end
      y_n = sat16(sum >>> 14);
      expect_y[s][n] = y_n;
      if (n >= LATE_START) begin
        int p_n;
        sum = 0;
        for (int i = 0; i < 4; i++) begin
          sum += longint'(c[i]) * longint'(x[i]);
        end
        p_n = sat16(sum >>> 14);
        for (int i = 0; i < 4; i++) begin
          longint now;
          int v;
          now = (n - 1 >= LATE_START) ? history[n-1][i] : u[i];
          v = sat16(longint'(x[i]) - ((longint'(p_n) * longint'(c[i])) >>> 14));
          history[n][i] = sat30(now - rnd(longint'(y_n) * longint'(v), mu));
        end
        out_energy = sat32u(out_energy + magnitude(y_n));
        ref_energy = sat32u(ref_energy + magnitude(p_n));
      end
    end

    // GAIN CORRECTION
    // C.W is brought back to |C|^2 = 2^28 on the integer weights, the fractions stay.
    gain_sum = 0;
    for (int i = 0; i < 4; i++) begin
      w[i] = int'(history[127][i] >>> 14);
      gain_sum += longint'(c[i]) * longint'(w[i]);
    end
    e = sat16(rnd(gain_sum - 64'sd268435456, 14));
    for (int i = 0; i < 4; i++) begin
      expect_w[s][i] = sat16(longint'(w[i]) - rnd(longint'(e) * longint'(c[i]), 14));
      expect_f[s][i] = int'(history[127][i] & 64'h3FFF);
      expect_c[s][i] = c[i];
    end
    expect_out[s] = out_energy;
    expect_ref[s] = ref_energy;
  endtask

  function automatic logic [63:0] pack4(input int value [4]);
    return {16'(value[3]), 16'(value[2]), 16'(value[1]), 16'(value[0])};
  endfunction

  // QUEUE MODEL
  typedef struct {
    int       station;
    bit       set;
    bit       cfg_new;
    bit [1:0] moved;
    bit [16:0] offset;
  } entry_t;

  entry_t queue [$];

  // The head is registered, so the engine and the bench see one value at every edge.
  always @(posedge clk) begin
    if (rst_n && !rx_clear && q_valid && q_ready) begin
      take_head();
    end
    if (rx_clear) begin
      queue.delete();
    end
    q_valid <= (queue.size() != 0) && !rx_clear;
    if (queue.size() != 0) begin
      q_station <= 4'(queue[0].station);
      q_set <= queue[0].set;
      q_cfg_new <= queue[0].cfg_new;
      q_moved <= queue[0].moved;
      q_offset <= queue[0].offset;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        constraint_flat[64*s + 16*i +: 16] = 16'(constraint_reg[s][i]);
      end
    end
  end

  // The model runs at the pop with the shifts and constraint registers the engine sees there.
  task automatic take_head();
    entry_t e;
    bit defaults;
    e = queue.pop_front();
    defaults = !model_valid[e.station] || e.cfg_new;
    if (e.cfg_new) begin
      model_valid[e.station] = 1'b0;
    end
    model_pass(e.station, defaults, int'(stack_shift), int'(mu_shift));
    expect_set[e.station] = e.set;
    expect_cfg_new[e.station] = e.cfg_new;
    expect_moved[e.station] = e.moved;
    expect_offset[e.station] = e.offset;
    next_point[e.station] = 0;
    words_written[e.station] = 0;
    in_pass[e.station] = 1'b1;
  endtask

  // STACK READ PORT
  // Reads are taken at random, and each bank answers after its own bus delay, in request order.
  longint      return_due [$];
  logic [63:0] return_data [$];
  bit          ack_enable;

  assign rd_ack = rd_req && ack_enable;

  always @(posedge clk) begin
    ack_enable <= ($urandom_range(99) < ack_percent);
    rd_data_valid <= 1'b0;
    if (rx_clear) begin
      return_due.delete();
      return_data.delete();
    end else begin
      if (rd_req && rd_ack) begin
        int bank;
        bank = int'(rd_station) % 8;
        return_due.push_back(cycle + 3 + (8 - bank) + extra_latency);
        return_data.push_back({32'(stack_ns[rd_station][rd_point]), 32'(stack_ew[rd_station][rd_point])});
        if (!in_pass[rd_station]) begin
          $display("BENCH FAIL read of station %0d outside its pass", rd_station);
          errors++;
        end
      end
      if (return_due.size() != 0 && return_due[0] <= cycle) begin
        void'(return_due.pop_front());
        rd_data_valid <= 1'b1;
        rd_data <= return_data.pop_front();
      end
    end
  end

  // WMEM
  // Same timing as the memory slice: a request in cycle t answers in cycle t+2.
  logic [63:0] wmem [64];
  bit          written [64];
  logic        read_stage_valid;
  logic [63:0] read_stage_data;

  always @(posedge clk) begin
    read_stage_valid <= 1'b0;
    wmem_rdata_valid <= read_stage_valid;
    wmem_rdata <= read_stage_data;
    if (wmem_req) begin
      if (wmem_write) begin
        wmem[wmem_addr] <= wmem_wdata;
        written[wmem_addr] <= 1'b1;
        check_write(int'(wmem_addr[5:2]), int'(wmem_addr[1:0]), wmem_wdata);
      end else begin
        read_stage_valid <= 1'b1;
        read_stage_data <= wmem[wmem_addr];
        if (!written[wmem_addr]) begin
          $display("BENCH FAIL wmem word %0d read before it was written", wmem_addr);
          errors++;
        end
      end
    end
  end

  task automatic check_write(input int s, input int word, input logic [63:0] data);
    logic [63:0] want;
    case (word)
      0: want = pack4(expect_w[s]);
      1: want = pack4(expect_c[s]);
      2: want = {32'(expect_out[s]), 32'(expect_ref[s])};
      default: want = {2'b00, 14'(expect_f[s][3]), 2'b00, 14'(expect_f[s][2]), 2'b00, 14'(expect_f[s][1]),
                       2'b00, 14'(expect_f[s][0])};
    endcase
    if (!in_pass[s] || next_point[s] != 128 || words_written[s] != word) begin
      $display("BENCH FAIL wmem write of station %0d word %0d out of turn", s, word);
      errors++;
    end else if (data !== want) begin
      $display("BENCH FAIL station %0d word %0d: %h, model %h", s, word, data, want);
      errors++;
    end
    if (word == 0) begin
      for (int i = 0; i < 4; i++) begin
        written_w[s][i] = int'($signed(data[16*i +: 16]));
      end
    end
    words_written[s]++;
    if (word == 3) begin
      in_pass[s] = 1'b0;
      model_valid[s] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        state_w[s][i] = expect_w[s][i];
        state_f[s][i] = expect_f[s][i];
        state_c[s][i] = expect_c[s][i];
      end
      state_out[s] = expect_out[s];
      state_ref[s] = expect_ref[s];
      passes_done++;
    end
  endtask

  // TRACKER
  // Ready while idle; after taking y[0] it is busy for a while, as the tracker is.
  longint first_y_cycle [$];

  always @(posedge clk) begin
    if (!rst_n || rx_clear) begin
      y_ready <= 1'b1;
    end else if (y_valid && y_point == 7'd0) begin
      y_ready <= 1'b0;
    end else if (!y_ready && $urandom_range(99) < ready_percent) begin
      y_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !rx_clear && y_valid) begin
      int s;
      s = int'(y_station);
      if (y_point == 7'd0) begin
        first_y_cycle.push_back(cycle);
      end
      if (!in_pass[s] || int'(y_point) != next_point[s]) begin
        $display("BENCH FAIL y of station %0d point %0d out of order", s, y_point);
        errors++;
      end else if ($signed(y) != 16'(expect_y[s][y_point]) || y_set != expect_set[s] || y_cfg_new != expect_cfg_new[s]
                   || y_moved != expect_moved[s] || y_offset != expect_offset[s]) begin
        $display("BENCH FAIL station %0d y[%0d] = %0d, model %0d", s, y_point, $signed(y), expect_y[s][y_point]);
        errors++;
      end
      seen_y[s][y_point] = int'($signed(y));
      next_point[s] = int'(y_point) + 1;
    end
  end

  // STIMULUS
  task automatic fill_station(input int s);
    int scale;
    scale = $urandom_range(3);
    for (int n = 0; n < 128; n++) begin
      case (scale)
        0: begin
          stack_ns[s][n] = int'($urandom_range(4000)) - 2000;
          stack_ew[s][n] = int'($urandom_range(4000)) - 2000;
        end
        1: begin
          stack_ns[s][n] = int'($urandom_range(400000)) - 200000;
          stack_ew[s][n] = int'($urandom_range(400000)) - 200000;
        end
        2: begin
          stack_ns[s][n] = $urandom;
          stack_ew[s][n] = $urandom;
        end
        default: begin
          // a tone at a quarter of the sample rate, the loops 60 degrees apart
          int phase;
          phase = n % 4;
          stack_ns[s][n] = (phase == 0) ? 150000 : (phase == 2) ? -150000 : 0;
          stack_ew[s][n] = (phase == 1) ? 75000 : (phase == 3) ? -75000 : ((phase == 0) ? 130000 : -130000);
          stack_ns[s][n] += int'($urandom_range(20000)) - 10000;
          stack_ew[s][n] += int'($urandom_range(20000)) - 10000;
        end
      endcase
    end
  endtask

  task automatic pick_constraint(input int s);
    case ($urandom_range(3))
      0: begin
        constraint_reg[s] = '{16384, 0, 0, 0};
      end
      1: begin
        // unit norm in Q1.14: 0.6 and 0.8
        constraint_reg[s] = '{9830, 0, 13107, 0};
      end
      2: begin
        constraint_reg[s] = '{11585, 0, 0, 11585};
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          constraint_reg[s][i] = int'($urandom_range(65535)) - 32768;
        end
      end
    endcase
  endtask

  task automatic enqueue(input int s, input bit cfg_new);
    entry_t e;
    e.station = s;
    e.set = 1'($urandom_range(1));
    e.cfg_new = cfg_new;
    e.moved = 2'($urandom_range(3));
    e.offset = 17'($urandom);
    queue.push_back(e);
  endtask

  // Stimulus changes on the falling edge, away from the engine's edges.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((queue.size() != 0 || !steer_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("BENCH FAIL engine did not finish within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic check_valid_bits();
    for (int s = 0; s < 16; s++) begin
      if (station_valid[s] != model_valid[s]) begin
        $display("BENCH FAIL station_valid[%0d] = %0d, model %0d", s, station_valid[s], model_valid[s]);
        errors++;
      end
    end
  endtask

  // One round: every station queued at once, the pass interval measured between y[0] of passes.
  task automatic round(input int first_station, input int stations, input bit random_cfg_new, output longint interval);
    int start_count;
    for (int k = 0; k < stations; k++) begin
      int s;
      s = (first_station + k) % 16;
      fill_station(s);
      if (random_cfg_new && $urandom_range(3) == 0) begin
        pick_constraint(s);
        enqueue(s, 1'b1);
      end else begin
        enqueue(s, 1'b0);
      end
    end
    start_count = first_y_cycle.size();
    wait_idle(2000 * stations);
    interval = 0;
    if (first_y_cycle.size() - start_count >= 2) begin
      interval = (first_y_cycle[first_y_cycle.size() - 1] - first_y_cycle[start_count]) / (first_y_cycle.size() - start_count - 1);
    end
  endtask

  // STEADY SIGNAL RUNS
  // Loran pulses along fixed directions plus noise, one station passed many times. The stack
  // holds eight times the ADC codes, so STACK_SHIFT 3 gives back codes.
  localparam real STACK_GAIN = 8.0;
  localparam real PI = 3.14159265358979;
  localparam real PULSE_START = -0.32;   // samples; the standard zero crossing falls at 11.68

  int unsigned noise_state;

  // xorshift32, so that every run sees the same noise
  function automatic real uniform();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return real'(noise_state) / 4294967296.0;
  endfunction

  // Sum of twelve uniforms: zero mean, unit variance.
  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 12; k++) begin
      sum += uniform();
    end
    return sum - 6.0;
  endfunction

  // 100 kHz carrier under the t^2 exp(-2t/65 us) envelope, peak 1.0 at 65 us, rising zero
  // crossing 30 us (12 samples) after the start.
  function automatic real pulse(input int n, input real start);
    real t;
    t = (real'(n) - start) * 2.5;
    if (t <= 0.0) begin
      return 0.0;
    end
    return (t / 65.0) * (t / 65.0) * $exp(2.0 - 2.0 * t / 65.0) * $sin(2.0 * PI * t / 10.0);
  endfunction

  real ground_angle;
  real ground_codes;
  real sky_angle;
  real sky_codes;
  int  sky_delay;
  real noise_codes;

  task automatic fill_steady(input int s);
    for (int n = 0; n < 128; n++) begin
      real ground;
      real sky;
      real ns;
      real ew;
      ground = ground_codes * pulse(n, PULSE_START);
      sky = sky_codes * pulse(n, PULSE_START + real'(sky_delay));
      ns = ground * $cos(ground_angle) + sky * $cos(sky_angle) + noise_codes * gaussian();
      ew = ground * $sin(ground_angle) + sky * $sin(sky_angle) + noise_codes * gaussian();
      stack_ns[s][n] = int'(STACK_GAIN * ns);
      stack_ew[s][n] = int'(STACK_GAIN * ew);
    end
  endtask

  function automatic real gain_of(input int w [4], input int c [4]);
    real along;
    real norm;
    along = 0.0;
    norm = 0.0;
    for (int i = 0; i < 4; i++) begin
      along += real'(w[i]) * real'(c[i]);
      norm += real'(c[i]) * real'(c[i]);
    end
    return along / norm;
  endfunction

  // y = sat16((sum of W_i x_i) >>> 14) on the station's stack as it stands
  task automatic output_of(input int s, input int w [4], output int out [128]);
    int a_ns [-1:127];
    int a_ew [-1:127];
    a_ns[-1] = 0;
    a_ew[-1] = 0;
    for (int n = 0; n < 128; n++) begin
      a_ns[n] = sat16(longint'(stack_ns[s][n] >>> int'(stack_shift)));
      a_ew[n] = sat16(longint'(stack_ew[s][n] >>> int'(stack_shift)));
    end
    for (int n = 0; n < 128; n++) begin
      longint sum;
      sum = longint'(w[0]) * a_ns[n] + longint'(w[1]) * a_ns[n-1] + longint'(w[2]) * a_ew[n]
            + longint'(w[3]) * a_ew[n-1];
      out[n] = sat16(sum >>> 14);
    end
  endtask

  function automatic real late_energy(input int out [128]);
    real sum;
    sum = 0.0;
    for (int n = LATE_START; n < 128; n++) begin
      sum += real'(out[n]) * real'(out[n]);
    end
    return sum;
  endfunction

  // Rising zero crossing nearest the tracking point, in samples, or -1.
  function automatic real crossing_of(input int out [128]);
    for (int n = 10; n <= 14; n++) begin
      if (out[n-1] < 0 && out[n] >= 0) begin
        return real'(n - 1) + real'(-out[n-1]) / real'(out[n] - out[n-1]);
      end
    end
    return -1.0;
  endfunction

  task automatic steady_pass(input int s, input bit cfg_new);
    entry_t e;
    fill_steady(s);
    e.station = s;
    e.set = 1'b0;
    e.cfg_new = cfg_new;
    e.moved = 2'b00;
    e.offset = 17'd1000;
    queue.push_back(e);
    wait_idle(5000);
  endtask

  // Gain C.W / |C|^2 of every written-back weight set and the drift of the steady crossing
  // between the means of the first and last 20 passes.
  task automatic unit_gain_run(input int s, input real angle, input int mu, input int passes);
    real worst;
    real gain;
    real first_mean;
    real last_mean;
    int  missing;
    int  c [4];
    c = '{int'(16384.0 * $cos(angle)), 0, int'(16384.0 * $sin(angle)), 0};
    constraint_reg[s] = c;
    mu_shift = 4'(mu);
    ground_angle = angle;
    ground_codes = 1200.0;
    sky_codes = 0.0;
    sky_angle = 0.0;
    sky_delay = 0;
    noise_codes = 40.0;
    worst = 0.0;
    first_mean = 0.0;
    last_mean = 0.0;
    missing = 0;
    for (int p = 0; p < passes; p++) begin
      real crossing;
      steady_pass(s, p == 0);
      gain = gain_of(written_w[s], c);
      if ((gain > 1.0 ? gain - 1.0 : 1.0 - gain) > worst) begin
        worst = (gain > 1.0) ? gain - 1.0 : 1.0 - gain;
      end
      crossing = crossing_of(seen_y[s]);
      if (crossing < 0.0) begin
        missing++;
      end else if (p < 20) begin
        first_mean += crossing / 20.0;
      end else if (p >= passes - 20) begin
        last_mean += crossing / 20.0;
      end
    end
    $display("C = (%0d, %0d, %0d, %0d), MU_SHIFT %0d, %0d passes: final gain %.4f, largest deviation %.4f, W = (%0d, %0d, %0d, %0d)",
             c[0], c[1], c[2], c[3], mu, passes, gain, worst, written_w[s][0], written_w[s][1], written_w[s][2],
             written_w[s][3]);
    $display("  steady crossing: %.3f over the first 20 passes, %.3f over the last 20, drift %.3f samples",
             first_mean, last_mean, last_mean - first_mean);
    if (worst > 0.03) begin
      $display("BENCH FAIL C = (%0d, %0d, %0d, %0d), MU_SHIFT %0d: gain C.W/|C|^2 left 1 by %.4f within %0d passes, limit 0.03",
               c[0], c[1], c[2], c[3], mu, worst, passes);
      errors++;
    end
    if (missing > 0 || (last_mean > first_mean ? last_mean - first_mean : first_mean - last_mean) >= 0.1) begin
      $display("BENCH FAIL C = (%0d, %0d, %0d, %0d), MU_SHIFT %0d: steady crossing moved %.3f samples (%0d passes without one), limit 0.1",
               c[0], c[1], c[2], c[3], mu, last_mean - first_mean, missing);
      errors++;
    end
  endtask

  // Groundwave along C and a skywave 1.2 rad away, 70 samples later, for C along NS (the reset
  // constraint) and at 45 degrees. After the adaptation, the
  // late-window energy of the engine's y over the last 10 passes and that of the final weights
  // must both be below what W = C gives on the same stacks.
  task automatic skywave_run(input int s, input real angle, input int mu, input int passes);
    int  c [4];
    int  out [128];
    real engine_energy;
    real fixed_energy;
    real final_energy;
    real final_fixed;
    c = '{int'(16384.0 * $cos(angle)), 0, int'(16384.0 * $sin(angle)), 0};
    constraint_reg[s] = c;
    mu_shift = 4'(mu);
    ground_angle = angle;
    ground_codes = 1000.0;
    sky_angle = angle + 1.2;
    sky_codes = 1500.0;
    sky_delay = 70;
    noise_codes = 10.0;
    engine_energy = 0.0;
    fixed_energy = 0.0;
    for (int p = 0; p < passes; p++) begin
      steady_pass(s, p == 0);
      if (p >= passes - 10) begin
        engine_energy += late_energy(seen_y[s]);
        output_of(s, c, out);
        fixed_energy += late_energy(out);
      end
    end
    final_energy = 0.0;
    final_fixed = 0.0;
    for (int k = 0; k < 10; k++) begin
      fill_steady(s);
      output_of(s, written_w[s], out);
      final_energy += late_energy(out);
      output_of(s, c, out);
      final_fixed += late_energy(out);
    end
    $display("skywave, C = (%0d, %0d, %0d, %0d), MU_SHIFT %0d, %0d passes: W = (%0d, %0d, %0d, %0d), late energy against W = C: engine y %.2f dB, final weights %.2f dB",
             c[0], c[1], c[2], c[3], mu, passes, written_w[s][0], written_w[s][1], written_w[s][2], written_w[s][3],
             10.0 * $log10(engine_energy / fixed_energy), 10.0 * $log10(final_energy / final_fixed));
    if (engine_energy >= fixed_energy || final_energy >= final_fixed) begin
      $display("BENCH FAIL skywave, C = (%0d, %0d, %0d, %0d), MU_SHIFT %0d: late-window energy after %0d passes is not below that of W = C (%.2f dB, %.2f dB)",
               c[0], c[1], c[2], c[3], mu, passes, 10.0 * $log10(engine_energy / fixed_energy), 10.0 * $log10(final_energy / final_fixed));
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    longint interval;
    errors = 0;
    noise_state = 32'd2463534242;
    cycle = 0;
    passes_done = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "throughput";
    end
    void'($urandom(seed));
    ack_percent = 100;
    extra_latency = 0;
    ready_percent = 100;
    rst_n = 1'b0;
    rx_clear = 1'b0;
    mb_clear_valid = 1'b0;
    stack_shift = 4'd3;
    mu_shift = 4'd6;
    for (int s = 0; s < 16; s++) begin
      pick_constraint(s);
      model_valid[s] = 1'b0;
      in_pass[s] = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      written[a] = 1'b0;
    end
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);

    if (test == "throughput") begin
      // all sixteen stations back to back, first from defaults, then from the words in wmem
      round(0, 16, 1'b0, interval);
      $display("FIGURE multipliers %0d", MULTIPLIERS);
      $display("pass interval from defaults: %0d cycles", interval);
      check_valid_bits();
      round(0, 16, 1'b0, interval);
      $display("FIGURE station_pass_cycles %0d", interval);
      check_valid_bits();
    end else if (test == "stalls") begin
      // slow and late reads, a slow tracker, shifts changing between passes
      extra_latency = 6;
      ready_percent = 5;
      for (int r = 0; r < 3; r++) begin
        ack_percent = (r == 0) ? 12 : (r == 1) ? 35 : 70;
        stack_shift <= 4'($urandom_range(6));
        mu_shift <= 4'($urandom_range(2, 9));
        round($urandom_range(15), 6, 1'b1, interval);
        check_valid_bits();
      end
      $display("pass interval with stalls: %0d cycles", interval);
    end else if (test == "clear") begin
      // receive-path clear in the middle of a pass, then the valid bits clear as after MBIST
      round(0, 4, 1'b0, interval);
      check_valid_bits();
      fill_station(5);
      fill_station(6);
      enqueue(5, 1'b0);
      enqueue(6, 1'b0);
      wait_cycles(200 + $urandom_range(300));
      rx_clear <= 1'b1;
      wait_cycles(1);
      rx_clear <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        model_valid[s] = 1'b0;
        in_pass[s] = 1'b0;
      end
      wait_cycles(30);
      if (!steer_idle || station_valid != 16'd0) begin
        $display("BENCH FAIL engine not idle and clear after rx_clear");
        errors++;
      end
      round(0, 4, 1'b0, interval);
      check_valid_bits();
      mb_clear_valid <= 1'b1;
      wait_cycles(1);
      mb_clear_valid <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        model_valid[s] = 1'b0;
      end
      wait_cycles(2);
      check_valid_bits();
      round(2, 4, 1'b0, interval);
      check_valid_bits();
    end else if (test == "unit_gain") begin
      unit_gain_run(1, PI / 4.0, 4, 300);
      unit_gain_run(2, PI / 4.0, 8, 300);
      unit_gain_run(3, 0.0, 4, 300);
      unit_gain_run(4, 0.0, 8, 300);
    end else if (test == "skywave") begin
      for (int mu = 3; mu <= 6; mu++) begin
        skywave_run(mu, 0.0, mu, 150);
        skywave_run(mu + 8, PI / 4.0, mu, 150);
      end
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      errors++;
    end

    wait_cycles(10);
    if (errors == 0 && passes_done > 0) begin
      $display("%0d passes checked", passes_done);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d passes", errors, passes_done);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && (name == "unit_gain" || name == "skywave")) begin
      #(period_ns * 2000000.0);
    end
    #(period_ns * 400000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
