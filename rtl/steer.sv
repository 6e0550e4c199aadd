// Steering engine: takes the queued stations one pass at a time and keeps their weights in wmem.
module steer
  import icefisher_pkg::*;
#(
  parameter int MULTIPLIERS = STEER_MULTIPLIERS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                rx_clear,
  input  logic                mb_clear_valid,
  input  logic [3:0]          stack_shift,
  input  logic [3:0]          mu_shift,
  input  logic [1023:0]       constraint_flat,

  input  logic                q_valid,
  input  logic [3:0]          q_station,
  input  logic                q_set,
  input  logic                q_cfg_new,
  input  logic [1:0]          q_moved,
  input  logic [16:0]         q_offset,
  output logic                q_ready,

  output logic                rd_req,
  output logic [3:0]          rd_station,
  output logic [6:0]          rd_point,
  input  logic                rd_ack,
  input  logic                rd_data_valid,
  input  logic [63:0]         rd_data,

  output logic                wmem_req,
  output logic                wmem_write,
  output logic [5:0]          wmem_addr,
  output logic [63:0]         wmem_wdata,
  input  logic [63:0]         wmem_rdata,
  input  logic                wmem_rdata_valid,

  input  logic                y_ready,
  output logic                y_valid,
  output logic [15:0]         y,
  output logic [6:0]          y_point,
  output logic [3:0]          y_station,
  output logic                y_set,
  output logic                y_cfg_new,
  output logic [1:0]          y_moved,
  output logic [16:0]         y_offset,

  output logic                steer_idle,
  output logic [STATIONS-1:0] station_valid
);

  // The buffer covers the round trip of a read from bank 0 (about 15 cycles), so early points stream
  // at the engine's rate: one a cycle from four multipliers up, one every two cycles below.
  localparam int BUFFER_DEPTH = (MULTIPLIERS >= 4) ? 16 : 8;
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_WEIGHTS = 3'd1;
  localparam logic [2:0] READ_CONSTRAINT = 3'd2;
  localparam logic [2:0] READ_STATS = 3'd3;
  localparam logic [2:0] READ_FRACTIONS = 3'd4;

  function automatic logic [15:0] scale(input logic [31:0] sum, input logic [3:0] shift);
    logic signed [31:0] shifted;
    shifted = $signed(sum) >>> shift;
    if (shifted[31:15] != {17{shifted[31]}}) begin
      return shifted[31] ? 16'h8000 : 16'h7FFF;
    end
    return shifted[15:0];
  endfunction

  function automatic logic [31:0] accumulate(input logic [31:0] energy, input logic [15:0] value);
    logic [15:0] magnitude;
    logic [32:0] total;
    magnitude = value[15] ? 16'(-value) : value;
    total = {1'b0, energy} + 33'(magnitude);
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  logic gclk;
  logic engine_clk;
  logic unit_enable;
  logic engine_enable;
  logic busy;

  // PASS IN WAITING
  logic        next_valid_q;
  logic [3:0]  next_station_q;
  logic        next_set_q;
  logic        next_cfg_new_q;
  logic [1:0]  next_moved_q;
  logic [16:0] next_offset_q;
  logic        next_defaults_q;   // start from the constraint registers, not from wmem
  logic        next_loaded_q;     // next_weights_q holds its starting weights
  logic [3:0]  next_mu_q;
  logic [3:0]  next_shift_q;
  logic [63:0] next_weights_q;
  logic [63:0] next_fractions_q;
  logic        load_q;            // weight reads for it still to be sent
  logic        load_step_q;       // 0 weights, 1 fractions

  // PASS IN THE ENGINE
  logic [3:0]  station_q;
  logic        set_q;
  logic        cfg_new_q;
  logic [1:0]  moved_q;
  logic [16:0] offset_q;
  logic        defaults_q;
  logic [3:0]  shift_q;
  logic        setup_q;           // constraint and statistics still to be loaded
  logic        setup_step_q;
  logic [63:0] constraint_q;
  logic [31:0] out_energy_q;
  logic [31:0] ref_energy_q;

  // WRITE-BACK
  logic        done_q;
  logic        back_q;
  logic [1:0]  back_step_q;
  logic [3:0]  back_station_q;
  logic [63:0] back_fractions_q;  // the next pass may start before the fractions are written
  logic [STATIONS-1:0] station_valid_q;

  // WMEM PORT
  logic        port_req;
  logic        port_write;
  logic [5:0]  port_addr;
  logic [63:0] port_wdata;
  logic [2:0]  port_read;
  logic [2:0]  read_tag_q [3];

  // STACK READS
  logic        read_pending_q;    // a popped pass whose reads have not begun
  logic        read_active_q;
  logic        read_start;
  logic        read_taken;
  logic        read_last;
  logic        read_active_next;
  logic [INDEX_BITS:0] reserved_q;   // buffer entries promised to acknowledged reads
  logic [INDEX_BITS:0] reserved_next;
  logic [4:0]  in_flight_q;
  logic        arrive;
  logic        pop_point;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [31:0] buffer_q [BUFFER_DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS:0] count_q;
  logic        rd_req_q;
  logic [6:0]  rd_point_q;
  logic [3:0]  rd_station_q;
  logic [3:0]  rd_shift_q;

  // ENGINE
  logic        pop;
  logic        start;
  logic        engine_take;
  logic        engine_stall;
  logic        engine_busy;
  logic        engine_finish;
  logic [63:0] engine_weights;
  logic [63:0] engine_fractions;
  logic        engine_y_write;
  logic        engine_p_write;
  logic [15:0] engine_y;
  logic [6:0]  engine_y_point;
  logic [15:0] engine_p;
  logic        y_valid_q;
  logic        p_valid_q;

  // CLOCK GATES
  // The engine has a gate of its own: it stops while a point is missing, so every product in flight
  // waits and the loop delay holds under bank contention.
  clk_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  clk_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gclk        (engine_clk)
  );

  assign busy = next_valid_q | load_q | setup_q | done_q | back_q | engine_busy | read_pending_q
              | read_active_q | rd_req_q | (reserved_q != '0) | (in_flight_q != 5'd0) | wmem_req
              | (read_tag_q[0] != READ_NONE) | (read_tag_q[1] != READ_NONE) | (read_tag_q[2] != READ_NONE)
              | y_valid_q | p_valid_q;
  assign unit_enable = busy | q_valid | rx_clear | mb_clear_valid;
  assign engine_enable = rx_clear | start | (engine_busy & ~engine_stall);
  assign steer_idle = ~busy;

  // QUEUE HEAD
  // The next pass is taken once the current one no longer needs next_weights_q.
  assign q_ready = ~next_valid_q & ~setup_q & ~read_pending_q & ~rx_clear;
  assign pop = q_valid & q_ready;
  assign start = next_valid_q & next_loaded_q & ~engine_busy & y_ready & ~rx_clear;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_loaded_q <= 1'b0;
      load_q <= 1'b0;
      load_step_q <= 1'b0;
    end else if (rx_clear) begin
      next_valid_q <= 1'b0;
      next_loaded_q <= 1'b0;
      load_q <= 1'b0;
      load_step_q <= 1'b0;
    end else if (pop) begin
      next_valid_q <= 1'b1;
      next_loaded_q <= ~station_valid_q[q_station] | q_cfg_new;
      load_q <= station_valid_q[q_station] & ~q_cfg_new;
      load_step_q <= 1'b0;
    end else begin
      if (start) begin
        next_valid_q <= 1'b0;
      end
      if (port_read == READ_WEIGHTS) begin
        load_step_q <= 1'b1;
      end
      if (port_read == READ_FRACTIONS) begin
        load_q <= 1'b0;
      end
      if (wmem_rdata_valid && read_tag_q[2] == READ_FRACTIONS) begin
        next_loaded_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      next_station_q <= q_station;
      next_set_q <= q_set;
      next_cfg_new_q <= q_cfg_new;
      next_moved_q <= q_moved;
      next_offset_q <= q_offset;
      next_defaults_q <= ~station_valid_q[q_station] | q_cfg_new;
      next_mu_q <= mu_shift;
      next_shift_q <= stack_shift;
      next_weights_q <= constraint_flat[64*q_station +: 64];
      next_fractions_q <= '0;
    end else if (wmem_rdata_valid && read_tag_q[2] == READ_WEIGHTS) begin
      next_weights_q <= wmem_rdata;
    end else if (wmem_rdata_valid && read_tag_q[2] == READ_FRACTIONS) begin
      next_fractions_q <= wmem_rdata;
    end
  end

  // PASS ATTRIBUTES
  // Reset, because they go out with every y and are read as soon as the tracker sees y_valid.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      station_q <= '0;
      set_q <= 1'b0;
      cfg_new_q <= 1'b0;
      moved_q <= '0;
      offset_q <= '0;
      defaults_q <= 1'b0;
      shift_q <= '0;
    end else if (start) begin
      station_q <= next_station_q;
      set_q <= next_set_q;
      cfg_new_q <= next_cfg_new_q;
      moved_q <= next_moved_q;
      offset_q <= next_offset_q;
      defaults_q <= next_defaults_q;
      shift_q <= next_shift_q;
    end
  end

  // CONSTRAINT AND STATISTICS
  // Both still serve the write-back of the previous pass, so they are loaded after it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= 1'b0;
      setup_step_q <= 1'b0;
    end else if (rx_clear) begin
      setup_q <= 1'b0;
      setup_step_q <= 1'b0;
    end else if (start) begin
      setup_q <= 1'b1;
      setup_step_q <= 1'b0;
    end else if (setup_q && !done_q && !back_q) begin
      setup_q <= ~defaults_q & ~setup_step_q;
      setup_step_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (setup_q && !done_q && !back_q && defaults_q) begin
      constraint_q <= next_weights_q;
    end else if (wmem_rdata_valid && read_tag_q[2] == READ_CONSTRAINT) begin
      constraint_q <= wmem_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (setup_q && !done_q && !back_q && defaults_q) begin
      out_energy_q <= '0;
      ref_energy_q <= '0;
    end else if (wmem_rdata_valid && read_tag_q[2] == READ_STATS) begin
      out_energy_q <= wmem_rdata[63:32];
      ref_energy_q <= wmem_rdata[31:0];
    end else begin
      if (y_valid_q && engine_y_point >= 7'(LATE_START)) begin
        out_energy_q <= accumulate(out_energy_q, engine_y);
      end
      if (p_valid_q) begin
        ref_energy_q <= accumulate(ref_energy_q, engine_p);
      end
    end
  end

  // WRITE-BACK
  // Weights go first, in the cycle the last update lands, because the next pass may load its own
  // weights at the same edge.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      back_q <= 1'b0;
      back_step_q <= '0;
      back_station_q <= '0;
      station_valid_q <= '0;
    end else if (rx_clear) begin
      done_q <= 1'b0;
      back_q <= 1'b0;
      back_step_q <= '0;
      station_valid_q <= '0;
    end else begin
      done_q <= engine_finish;
      if (done_q) begin
        back_q <= 1'b1;
        back_step_q <= 2'd1;
        back_station_q <= station_q;
      end else if (back_q) begin
        back_q <= back_step_q != 2'd3;
        back_step_q <= back_step_q + 2'd1;
      end
      for (int s = 0; s < STATIONS; s++) begin
        if (mb_clear_valid) begin
          station_valid_q[s] <= 1'b0;
        end else if (back_q && back_step_q == 2'd3 && back_station_q == 4'(s)) begin
          station_valid_q[s] <= 1'b1;
        end else if (pop && q_cfg_new && q_station == 4'(s)) begin
          station_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (done_q) begin
      back_fractions_q <= engine_fractions;
    end
  end

  assign station_valid = station_valid_q;

  // WMEM PORT
  always_comb begin
    port_req = 1'b0;
    port_write = 1'b0;
    port_addr = '0;
    port_wdata = '0;
    port_read = READ_NONE;
    if (done_q) begin
      port_req = 1'b1;
      port_write = 1'b1;
      port_addr = {station_q, 2'd0};
      port_wdata = engine_weights;
    end else if (back_q) begin
      port_req = 1'b1;
      port_write = 1'b1;
      port_addr = {back_station_q, back_step_q};
      case (back_step_q)
        2'd1: port_wdata = constraint_q;
        2'd2: port_wdata = {out_energy_q, ref_energy_q};
        default: port_wdata = back_fractions_q;
      endcase
    end else if (setup_q && !defaults_q) begin
      port_req = 1'b1;
      port_addr = {station_q, setup_step_q ? 2'd2 : 2'd1};
      port_read = setup_step_q ? READ_STATS : READ_CONSTRAINT;
    end else if (load_q) begin
      port_req = 1'b1;
      port_addr = {next_station_q, load_step_q ? 2'd3 : 2'd0};
      port_read = load_step_q ? READ_FRACTIONS : READ_WEIGHTS;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wmem_req <= 1'b0;
      wmem_write <= 1'b0;
      read_tag_q[0] <= READ_NONE;
      read_tag_q[1] <= READ_NONE;
      read_tag_q[2] <= READ_NONE;
    end else if (rx_clear) begin
      wmem_req <= 1'b0;
      wmem_write <= 1'b0;
      read_tag_q[0] <= READ_NONE;
      read_tag_q[1] <= READ_NONE;
      read_tag_q[2] <= READ_NONE;
    end else begin
      wmem_req <= port_req;
      wmem_write <= port_write;
      read_tag_q[0] <= port_read;
      read_tag_q[1] <= read_tag_q[0];
      read_tag_q[2] <= read_tag_q[1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wmem_addr <= '0;
    end else if (port_req) begin
      wmem_addr <= port_addr;
    end
  end

  always_ff @(posedge gclk) begin
    if (port_req) begin
      wmem_wdata <= port_wdata;
    end
  end

  // A read answers two cycles after its request, in the cycle its tag reaches the end of the line.
  always_ff @(posedge gclk) begin
    if (rst_n && !rx_clear) begin
      assert (!wmem_rdata_valid || read_tag_q[2] != READ_NONE);
    end
  end

  // STACK READS
  // A pass's first read waits until every word of the previous pass has arrived, so words from
  // banks with different bus delays cannot overtake each other.
  assign read_start = read_pending_q & ~read_active_q & (in_flight_q == 5'd0);
  assign read_taken = rd_req_q & rd_ack;
  assign read_last = read_taken & (rd_point_q == 7'(WINDOW_POINTS - 1));
  assign read_active_next = (read_active_q & ~read_last) | read_start;
  assign arrive = rd_data_valid & (in_flight_q != 5'd0);
  assign pop_point = engine_take & engine_enable;
  assign reserved_next = reserved_q + (INDEX_BITS+1)'(read_taken) - (INDEX_BITS+1)'(pop_point);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_active_q <= 1'b0;
      rd_req_q <= 1'b0;
      rd_point_q <= '0;
      reserved_q <= '0;
      in_flight_q <= '0;
      in_valid_q <= 1'b0;
    end else if (rx_clear) begin
      read_pending_q <= 1'b0;
      read_active_q <= 1'b0;
      rd_req_q <= 1'b0;
      rd_point_q <= '0;
      reserved_q <= '0;
      in_flight_q <= '0;
      in_valid_q <= 1'b0;
    end else begin
      read_pending_q <= (read_pending_q & ~read_start) | pop;
      read_active_q <= read_active_next;
      rd_req_q <= read_active_next & (reserved_next < (INDEX_BITS+1)'(BUFFER_DEPTH));
      if (read_start) begin
        rd_point_q <= '0;
      end else if (read_taken) begin
        rd_point_q <= rd_point_q + 7'd1;
      end
      reserved_q <= reserved_next;
      in_flight_q <= in_flight_q + 5'(read_taken) - 5'(arrive);
      in_valid_q <= arrive;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_station_q <= '0;
    end else if (read_start) begin
      rd_station_q <= next_valid_q ? next_station_q : station_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_start) begin
      rd_shift_q <= next_valid_q ? next_shift_q : shift_q;
    end
    if (arrive) begin
      in_data_q <= rd_data;
    end
  end

  assign rd_req = rd_req_q;
  assign rd_station = rd_station_q;
  assign rd_point = rd_point_q;

  // POINT BUFFER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else if (rx_clear) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      write_index_q <= write_index_q + INDEX_BITS'(in_valid_q);
      read_index_q <= read_index_q + INDEX_BITS'(pop_point);
      count_q <= count_q + (INDEX_BITS+1)'(in_valid_q) - (INDEX_BITS+1)'(pop_point);
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid_q) begin
      buffer_q[write_index_q] <= {scale(in_data_q[63:32], rd_shift_q), scale(in_data_q[31:0], rd_shift_q)};
    end
  end

  // ENGINE
  steer_engine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_engine (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .clear          (rx_clear),
    .start          (start),
    .start_weights  (next_weights_q),
    .start_fractions (next_fractions_q),
    .start_mu_shift (next_mu_q),
    .constraints    (constraint_q),
    .point_valid    (count_q != '0),
    .point          (buffer_q[read_index_q]),
    .point_take     (engine_take),
    .stall          (engine_stall),
    .busy           (engine_busy),
    .finish         (engine_finish),
    .weights        (engine_weights),
    .fractions      (engine_fractions),
    .y_write        (engine_y_write),
    .p_write        (engine_p_write),
    .y              (engine_y),
    .y_point        (engine_y_point),
    .p              (engine_p)
  );

  // OUTPUT STREAM
  // The engine holds its registers while stopped, so a new y is flagged only at an engine edge.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid_q <= 1'b0;
      p_valid_q <= 1'b0;
    end else begin
      y_valid_q <= engine_y_write & engine_enable & ~rx_clear;
      p_valid_q <= engine_p_write & engine_enable & ~rx_clear;
    end
  end

  assign y_valid = y_valid_q;
  assign y = engine_y;
  assign y_point = engine_y_point;
  assign y_station = station_q;
  assign y_set = set_q;
  assign y_cfg_new = cfg_new_q;
  assign y_moved = moved_q;
  assign y_offset = offset_q;

endmodule
