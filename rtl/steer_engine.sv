// Steering datapath: slot sequencer, point window, multipliers, sums and the constrained LMS update.
module steer_engine
  import icefisher_pkg::*;
#(
  parameter int MULTIPLIERS = STEER_MULTIPLIERS
) (
  input  logic        clk,              // stopped while the sequencer waits for a point
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [63:0] start_weights,
  input  logic [63:0] start_fractions,
  input  logic [3:0]  start_mu_shift,
  input  logic [63:0] constraints,
  input  logic        point_valid,
  input  logic [31:0] point,            // {a_ns, a_ew} of the next point
  output logic        point_take,
  output logic        stall,
  output logic        busy,
  output logic        finish,
  output logic [63:0] weights,
  output logic [63:0] fractions,
  output logic        y_write,
  output logic        p_write,
  output logic [15:0] y,
  output logic [6:0]  y_point,
  output logic [15:0] p
);

  // SLOT LAYOUT
  // Each interval takes in one point. Slot (cycle, multiplier) issues one product for the point
  // interval + offset: Y = W_i*x_i, P = C_i*x_i, V = p*C_i or D = y*v_i. The offsets make every
  // operand ready in time and land the D update of a point after the Y products of the next point
  // and before those of the point after it, within 12 engine cycles of its own first Y product.
  // With six multipliers the output sum outlasts an interval, so the loop delay is three points.
  // Five multipliers use the layout of four, because a late point needs four cycles either way.
  localparam int USED = (MULTIPLIERS == 5) ? 4 : MULTIPLIERS;
  localparam int CYCLES = (USED == 2) ? 8 : (USED == 3) ? 6 : (USED == 4) ? 4 : 3;
  localparam int LOOKAHEAD = (USED <= 3) ? 1 : 2;
  localparam int WINDOW = (USED == 2) ? 2 : (USED == 4) ? 4 : 3;
  localparam bit PAIRED = USED >= 4;
  localparam bit TRIM_LEAD = (USED == 3) || (USED == 4);
  localparam bit TRIM_TAIL = USED <= 4;
  localparam int LMS_DELAY = (USED == 6) ? STEER_LMS_DELAY + 1 : STEER_LMS_DELAY;
  localparam int LAST_POINT = WINDOW_POINTS - 1;
  localparam int LAST_INTERVAL = LAST_POINT + 2;   // two empty intervals let the last update land

  // Gain hold at the end of a pass: the products C_i*W_i go out in GROUPS steps and are summed, the
  // gain error is registered, then the products error*C_i go out and correct the weights.
  localparam int GROUPS = (4 + USED - 1) / USED;
  localparam int ERROR_STEP = GROUPS + 2;
  localparam int CORRECT_STEP = GROUPS + 3;
  localparam int LAND_STEP = GROUPS + 5;
  localparam int HOLD_LAST = 2 * GROUPS + 4;
  localparam int FRACTION_BITS = 14;

  // At two multipliers an update may land a cycle later and still meet the loop delay (11 of 12
  // cycles), so the step and the weight it changes are registered ahead of the subtraction. Updates
  // of one weight land eight cycles apart there, so the registered weight is still current.
  localparam bit STEP_STAGE = USED == 2;

  localparam logic [1:0] KIND_Y = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [1:0] KIND_D = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] component;
    logic [1:0] offset;       // point = interval + offset
  } slot_t;

  typedef struct packed {
    logic       sum;          // Y or P product
    logic       is_p;
    logic       v;
    logic       d;
    logic [1:0] component;
    logic [6:0] point;        // for the loop checks only
  } tag_t;

  function automatic slot_t op(input logic [1:0] kind, input int component, input int offset);
    slot_t code;
    code.valid = 1'b1;
    code.kind = kind;
    code.component = 2'(component);
    code.offset = 2'(offset);
    return code;
  endfunction

  function automatic slot_t slot(input int cycle, input int multiplier);
    slot_t code;
    code = '0;
    case (USED)
      2: begin
        case (cycle)
          0: code = op(KIND_P, multiplier, 1);
          1: code = op(KIND_P, 2 + multiplier, 1);
          2: code = op(KIND_D, multiplier, 0);
          3: code = op(KIND_D, 2 + multiplier, 0);
          4: code = op(KIND_Y, multiplier, 1);
          5: code = op(KIND_Y, 2 + multiplier, 1);
          6: code = op(KIND_V, multiplier, 1);
          default: code = op(KIND_V, 2 + multiplier, 1);
        endcase
      end
      3: begin
        if (multiplier < 2) begin
          case (cycle)
            0: code = op(KIND_P, multiplier, 1);
            1: code = op(KIND_P, 2 + multiplier, 1);
            2: code = op(KIND_Y, multiplier, 1);
            3: code = op(KIND_Y, 2 + multiplier, 1);
            4: code = op(KIND_D, multiplier, 0);
            default: code = op(KIND_D, 2 + multiplier, 0);
          endcase
        end else begin
          case (cycle)
            0: code = op(KIND_V, 1, 0);
            1: code = op(KIND_V, 2, 0);
            2: code = op(KIND_V, 3, 0);
            5: code = op(KIND_V, 0, 1);
            default: code = '0;
          endcase
        end
      end
      4: begin
        case (cycle)
          0: code = op(KIND_V, multiplier, 0);
          1: code = op(KIND_P, multiplier, 2);
          2: code = op(KIND_Y, multiplier, 1);
          default: code = op(KIND_D, multiplier, 0);
        endcase
      end
      default: begin
        if (multiplier < 4) begin
          case (cycle)
            0: code = op(KIND_P, multiplier, 2);
            1: code = op(KIND_Y, multiplier, 1);
            default: code = op(KIND_D, multiplier, 0);
          endcase
        end else begin
          case (cycle)
            1: code = op(KIND_V, multiplier - 4, 1);
            2: code = op(KIND_V, multiplier - 2, 1);
            default: code = '0;
          endcase
        end
      end
    endcase
    return code;
  endfunction

  // Full-precision weight minus product / 2^shift, rounded to nearest with halves up. The product
  // comes shifted with one bit below the kept ones, which is the rounding increment.
  function automatic logic [15+FRACTION_BITS:0] adapt(input logic [15+FRACTION_BITS:0] base,
                                                      input logic [32:0] scaled);
    logic signed [33:0] difference;
    difference = 34'($signed(base)) - 34'($signed(scaled[32:1])) - 34'({1'b0, scaled[0]});
    if (difference[33:15+FRACTION_BITS] != {(19-FRACTION_BITS){difference[33]}}) begin
      return difference[33] ? {1'b1, {(15+FRACTION_BITS){1'b0}}} : {1'b0, {(15+FRACTION_BITS){1'b1}}};
    end
    return difference[15+FRACTION_BITS:0];
  endfunction

  // Weight minus product / 2^14, rounded to nearest with halves up.
  function automatic logic [15:0] correct(input logic [15:0] base, input logic [31:0] product);
    logic signed [18:0] scaled;
    logic signed [19:0] difference;
    scaled = $signed(product[31:13]);
    difference = 20'($signed(base)) - 20'($signed(scaled[18:1])) - 20'({1'b0, scaled[0]});
    if (difference[19:15] != {5{difference[19]}}) begin
      return difference[19] ? 16'h8000 : 16'h7FFF;
    end
    return difference[15:0];
  endfunction

  function automatic logic [15:0] update(input logic [15:0] base, input logic [31:0] product, input logic [3:0] shift);
    logic signed [17:0] step;
    logic signed [18:0] difference;
    step = $signed(product[31:14]) >>> shift;
    difference = 19'($signed(base)) - 19'(step);
    if (difference[18:15] != {4{difference[18]}}) begin
      return difference[18] ? 16'h8000 : 16'h7FFF;
    end
    return difference[15:0];
  endfunction

  // SEQUENCER STATE
  logic               busy_q;
  logic signed [8:0]  interval_q;
  logic [2:0]         cycle_q;
  logic [2:0]         last_q;
  logic [2:0]         point_on_q;    // per offset: the point exists
  logic [2:0]         late_on_q;     // per offset: the point adapts
  logic [3:0]         mu_q;

  // DATAPATH STATE
  logic [15:0]        window_ns_q [WINDOW];
  logic [15:0]        window_ew_q [WINDOW];
  logic [15:0]        weight_q [4];
  logic [FRACTION_BITS-1:0] fraction_q [4];
  logic               hold_q;        // gain hold after the last update
  logic [3:0]         hold_step_q;
  logic signed [35:0] gain_q;
  logic [15:0]        error_q;
  logic [15:0]        v_q [4];
  logic [15:0]        y_q;
  logic [15:0]        p_q;
  logic [6:0]         y_point_q;

  // MULTIPLIER LANES
  logic [15:0]        operand_a [USED];
  logic [15:0]        operand_b [USED];
  logic [15:0]        addend [USED];
  tag_t [USED-1:0]    issue_tag;
  tag_t [USED-1:0]    stage_tag_q;
  tag_t [USED-1:0]    product_tag_q;
  logic [15:0]        stage_addend_q [USED];
  logic [15:0]        product_addend_q [USED];
  logic [31:0]        product [USED];
  logic [15:0]        result [USED];
  logic [15+FRACTION_BITS:0] adapted [USED];
  tag_t [USED-1:0]    land_tag;      // D update at the weights
  logic [32:0]        land_step [USED];
  logic [15+FRACTION_BITS:0] land_base [USED];
  logic [15:0]        constraint_word [4];

  // ENTRY TO THE NEXT INTERVAL
  logic               at_end;
  logic               updates_end;
  logic signed [8:0]  interval_now;
  logic signed [8:0]  interval_next;
  logic               need_point;
  logic               enter;
  logic [2:0]         point_on_next;
  logic [2:0]         late_on_next;
  logic [CYCLES-1:0]  used_next;
  logic               late_next;
  logic [2:0]         first_next;
  logic [2:0]         last_next;

  for (genvar i = 0; i < 4; i++) begin : g_constraint
    assign constraint_word[i] = constraints[16*i +: 16];
    assign weights[16*i +: 16] = weight_q[i];
    assign fractions[16*i +: 16] = 16'(fraction_q[i]);
  end

  assign at_end = start | (busy_q & ~hold_q & (cycle_q == last_q));
  assign interval_now = start ? 9'(-(LOOKAHEAD + 1)) : interval_q;
  assign interval_next = interval_now + 9'sd1;
  // A start comes only while the engine is idle, so neither term needs it.
  assign updates_end = busy_q & ~hold_q & (cycle_q == last_q) & (interval_q == 9'(LAST_INTERVAL));
  assign finish = hold_q & (hold_step_q == 4'(HOLD_LAST));
  assign need_point = interval_next <= 9'(LAST_POINT - LOOKAHEAD);
  assign stall = at_end & ~updates_end & need_point & ~point_valid;
  assign enter = at_end & ~updates_end & ~stall;
  assign point_take = enter & need_point;
  assign busy = busy_q;

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      point_on_next[offset] = (interval_next + 9'(offset) >= 9'sd0) & (interval_next + 9'(offset) <= 9'(LAST_POINT));
      late_on_next[offset] = (interval_next + 9'(offset) >= 9'(LATE_START)) & (interval_next + 9'(offset) <= 9'(LAST_POINT));
    end
  end

  // INTERVAL SHAPE
  // An interval runs only over the cycles that hold a valid slot, so an early point takes
  // ceil(4/M) cycles and the ends of a pass waste none. Where cutting the first or last cycles of
  // a late interval would bring a product forward too far, that side of the layout stays full.
  always_comb begin
    late_next = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      used_next[c] = 1'b0;
      for (int m = 0; m < USED; m++) begin
        slot_t code;
        code = slot(c, m);
        if (code.valid && code.kind == KIND_Y) begin
          used_next[c] = used_next[c] | point_on_next[code.offset];
        end else if (code.valid) begin
          used_next[c] = used_next[c] | late_on_next[code.offset];
          late_next = late_next | late_on_next[code.offset];
        end
      end
    end
    first_next = 3'd0;
    last_next = 3'd0;
    for (int c = CYCLES - 1; c >= 0; c--) begin
      if (used_next[c]) begin
        first_next = 3'(c);
      end
    end
    for (int c = 0; c < CYCLES; c++) begin
      if (used_next[c]) begin
        last_next = 3'(c);
      end
    end
    if (late_next && !TRIM_LEAD) begin
      first_next = 3'd0;
    end
    if (late_next && !TRIM_TAIL) begin
      last_next = 3'(CYCLES - 1);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      interval_q <= '0;
      cycle_q <= '0;
      last_q <= '0;
      point_on_q <= '0;
      late_on_q <= '0;
      hold_q <= 1'b0;
      hold_step_q <= '0;
    end else if (clear) begin
      busy_q <= 1'b0;
      point_on_q <= '0;
      late_on_q <= '0;
      hold_q <= 1'b0;
    end else if (enter) begin
      busy_q <= 1'b1;
      interval_q <= interval_next;
      cycle_q <= first_next;
      last_q <= last_next;
      point_on_q <= point_on_next;
      late_on_q <= late_on_next;
    end else if (start) begin
      busy_q <= 1'b1;
      interval_q <= interval_now;
      cycle_q <= '0;
      last_q <= '0;
      point_on_q <= '0;
      late_on_q <= '0;
    end else if (updates_end) begin
      hold_q <= 1'b1;
      hold_step_q <= '0;
    end else if (finish) begin
      busy_q <= 1'b0;
      hold_q <= 1'b0;
    end else if (hold_q) begin
      hold_step_q <= hold_step_q + 4'd1;
    end else if (busy_q) begin
      cycle_q <= cycle_q + 3'd1;
    end
  end

  // POINT WINDOW
  // Entry k holds point interval + LOOKAHEAD - k. A pass starts from a cleared window, so that
  // point -1 reads as 0.
  always_ff @(posedge clk) begin
    if (start | enter) begin
      window_ns_q[0] <= enter ? point[31:16] : 16'd0;
      window_ew_q[0] <= enter ? point[15:0] : 16'd0;
      for (int k = 1; k < WINDOW; k++) begin
        window_ns_q[k] <= start ? 16'd0 : window_ns_q[k-1];
        window_ew_q[k] <= start ? 16'd0 : window_ew_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mu_q <= start_mu_shift;
    end
  end

  // OPERANDS AND TAGS
  for (genvar m = 0; m < USED; m++) begin : g_lane

    tag_t tag;

    always_comb begin
      operand_a[m] = '0;
      operand_b[m] = '0;
      addend[m] = '0;
      tag = '0;
      for (int c = 0; c < CYCLES; c++) begin
        slot_t code;
        int position;
        logic [15:0] sample;
        logic active;
        code = slot(c, m);
        position = LOOKAHEAD - int'(code.offset) + int'(code.component[0]);
        sample = '0;
        if (position < WINDOW) begin
          sample = code.component[1] ? window_ew_q[position] : window_ns_q[position];
        end
        active = busy_q & ((code.kind == KIND_Y) ? point_on_q[code.offset] : late_on_q[code.offset]);
        if (code.valid && cycle_q == 3'(c)) begin
          case (code.kind)
            KIND_Y: begin
              operand_a[m] = weight_q[code.component];
              operand_b[m] = sample;
            end
            KIND_P: begin
              operand_a[m] = constraint_word[code.component];
              operand_b[m] = sample;
            end
            KIND_V: begin
              operand_a[m] = constraint_word[code.component];
              operand_b[m] = p_q;
              addend[m] = sample;
            end
            default: begin
              operand_a[m] = v_q[code.component];
              operand_b[m] = y_q;
            end
          endcase
          tag.sum = active & (code.kind == KIND_Y || code.kind == KIND_P);
          tag.is_p = code.kind == KIND_P;
          tag.v = active & (code.kind == KIND_V);
          tag.d = active & (code.kind == KIND_D);
          tag.component = code.component;
          tag.point = 7'(interval_q + 9'(code.offset));
        end
      end
      if (hold_q) begin
        operand_a[m] = '0;
        operand_b[m] = '0;
        addend[m] = '0;
        tag = '0;
        for (int step = 0; step < GROUPS; step++) begin
          if (step * USED + m < 4 && hold_step_q == 4'(step)) begin
            operand_a[m] = constraint_word[step * USED + m];
            operand_b[m] = weight_q[step * USED + m];
          end
          if (step * USED + m < 4 && hold_step_q == 4'(CORRECT_STEP + step)) begin
            operand_a[m] = constraint_word[step * USED + m];
            operand_b[m] = error_q;
          end
        end
      end
      issue_tag[m] = tag;
    end

    steer_multiplier u_multiplier (
      .clk     (clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_tag_q[m] <= '0;
        product_tag_q[m] <= '0;
      end else if (clear) begin
        stage_tag_q[m] <= '0;
        product_tag_q[m] <= '0;
      end else begin
        stage_tag_q[m] <= issue_tag[m];
        product_tag_q[m] <= stage_tag_q[m];
      end
    end

    always_ff @(posedge clk) begin
      stage_addend_q[m] <= addend[m];
      product_addend_q[m] <= stage_addend_q[m];
    end

    // UPDATE
    // v_i = sat16(x_i - (p*C_i >>> 14)), and the weight with its fraction bits less y*v_i / 2^MU_SHIFT.
    logic [32:0] step;

    assign result[m] = update(product_addend_q[m], product[m], 4'd0);
    assign step = 33'($signed({product[m], 1'b0}) >>> mu_q);

    if (STEP_STAGE) begin : g_step
      tag_t        step_tag_q;
      logic [32:0] step_q;
      logic [15+FRACTION_BITS:0] base_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          step_tag_q <= '0;
        end else if (clear) begin
          step_tag_q <= '0;
        end else begin
          step_tag_q <= product_tag_q[m];
          step_tag_q.sum <= 1'b0;
          step_tag_q.v <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        step_q <= step;
        base_q <= {weight_q[product_tag_q[m].component], fraction_q[product_tag_q[m].component]};
      end

      assign land_tag[m] = step_tag_q;
      assign land_step[m] = step_q;
      assign land_base[m] = base_q;

      always_ff @(posedge clk) begin
        if (rst_n && step_tag_q.d) begin
          assert (base_q == {weight_q[step_tag_q.component], fraction_q[step_tag_q.component]});
        end
      end
    end else begin : g_no_step
      assign land_tag[m] = product_tag_q[m];
      assign land_step[m] = step;
      assign land_base[m] = {weight_q[product_tag_q[m].component], fraction_q[product_tag_q[m].component]};
    end

    assign adapted[m] = adapt(land_base[m], land_step[m]);

  end

  // WEIGHTS AND PROJECTIONS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (start) begin
        weight_q[i] <= start_weights[16*i +: 16];
        fraction_q[i] <= start_fractions[16*i +: FRACTION_BITS];
      end
      for (int m = 0; m < USED; m++) begin
        if (land_tag[m].d && land_tag[m].component == 2'(i)) begin
          {weight_q[i], fraction_q[i]} <= adapted[m];
        end
        if (product_tag_q[m].v && product_tag_q[m].component == 2'(i)) begin
          v_q[i] <= result[m];
        end
      end
      for (int step = 0; step < GROUPS; step++) begin
        for (int m = 0; m < USED; m++) begin
          if (step * USED + m == i && hold_q && hold_step_q == 4'(LAND_STEP + step)) begin
            weight_q[i] <= correct(weight_q[i], product[m]);
          end
        end
      end
    end
  end

  // GAIN HOLD
  // The update keeps C.W only in exact arithmetic, so at the end of every pass the weights are moved
  // back along C onto C.W = |C|^2: error = (C.W - 2^28) / 2^14 rounded, W_i -= error*C_i / 2^14
  // rounded. The sum starts from the rounding half and the unit gain taken off.
  always_ff @(posedge clk) begin
    if (updates_end) begin
      gain_q <= 36'sd8192 - 36'sd268435456;
    end else if (hold_q) begin
      for (int step = 0; step < GROUPS; step++) begin
        if (hold_step_q == 4'(2 + step)) begin
          logic signed [35:0] total;
          total = gain_q;
          for (int m = 0; m < USED; m++) begin
            if (step * USED + m < 4) begin
              total = total + 36'($signed(product[m]));
            end
          end
          gain_q <= total;
        end
      end
    end
    if (hold_q && hold_step_q == 4'(ERROR_STEP)) begin
      if (gain_q[35:29] != {7{gain_q[35]}}) begin
        error_q <= gain_q[35] ? 16'h8000 : 16'h7FFF;
      end else begin
        error_q <= gain_q[29:14];
      end
    end
  end

  // OUTPUT AND PROJECTION SUMS
  logic [3:0][31:0] sum_product;
  logic             sum_valid;
  logic             sum_is_p;
  logic [15:0]      sum_value;

  for (genvar m = 0; m < 4; m++) begin : g_sum_input
    assign sum_product[m] = (PAIRED || m < 2) ? product[m % USED] : 32'd0;
  end

  steer_sum #(
    .PAIRED (PAIRED)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (product_tag_q[0].sum),
    .in_is_p   (product_tag_q[0].is_p),
    .in_second (product_tag_q[0].component[1]),
    .product   (sum_product),
    .out_valid (sum_valid),
    .out_is_p  (sum_is_p),
    .out_value (sum_value)
  );

  assign y_write = sum_valid & ~sum_is_p;
  assign p_write = sum_valid & sum_is_p;

  always_ff @(posedge clk) begin
    if (y_write) begin
      y_q <= sum_value;
    end
    if (p_write) begin
      p_q <= sum_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_point_q <= '0;
    end else if (start) begin
      y_point_q <= 7'd127;
    end else if (y_write) begin
      y_point_q <= y_point_q + 7'd1;
    end
  end

  assign y = y_q;
  assign y_point = y_point_q;
  assign p = p_q;

  // LOOP CHECKS
  // Engine cycles are counted, so a wait for a point does not count. An update must reach the weights
  // within 12 cycles of the first output product of its point, and the last output product issued
  // before it lands must belong to the point LMS_DELAY - 1 later.
  logic [4:0] run_count_q;
  logic [4:0] y_stamp_q [4];
  logic [6:0] y_last_q [4];
  logic [6:0] y_last [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y_last[i] = y_last_q[i];
      for (int m = 0; m < USED; m++) begin
        if (issue_tag[m].sum && !issue_tag[m].is_p && issue_tag[m].component == 2'(i)) begin
          y_last[i] = issue_tag[m].point;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count_q <= '0;
    end else begin
      run_count_q <= run_count_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      y_last_q[i] <= y_last[i];
    end
    if (issue_tag[0].sum && !issue_tag[0].is_p && issue_tag[0].component == 2'd0) begin
      y_stamp_q[issue_tag[0].point[1:0]] <= run_count_q;
    end
    for (int m = 0; m < USED; m++) begin
      if (land_tag[m].d) begin
        assert (5'(run_count_q - y_stamp_q[land_tag[m].point[1:0]]) + 5'd1 <= 5'd12);
        if (int'(land_tag[m].point) + LMS_DELAY - 1 <= LAST_POINT) begin
          assert (y_last[land_tag[m].component] == 7'(int'(land_tag[m].point) + LMS_DELAY - 1));
        end
      end
    end
  end

endmodule
