// Register file behind the SPI slave: control, status, interrupts, counters and station settings.
module regs
  import icefisher_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  spi_req,
  input  logic                  spi_wr,
  input  logic [7:0]            spi_addr,
  input  logic [31:0]           spi_wdata,
  output logic                  spi_ack,
  output logic [31:0]           spi_rdata,

  output logic                  cfg_wr,
  output logic [3:0]            cfg_station,
  output logic [2:0]            cfg_index,
  output logic [31:0]           cfg_data,
  output logic [3:0]            cfg_rd_station,
  output logic [2:0]            cfg_rd_index,
  input  logic [31:0]           cfg_rd_data,

  output logic                  rx_clear,
  output logic [3:0]            stack_shift,
  output logic [3:0]            mu_shift,
  output logic [6:0]            track_point,
  output logic [15:0]           lock_mask,
  output logic [64*STATIONS-1:0] constraint_flat,
  input  logic [STATIONS-1:0]   station_valid,
  input  logic                  sts_lock,
  input  logic                  lock_change,

  output logic                  mbist_start,
  output logic                  mbist_inject,
  output logic [3:0]            mbist_sel,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic                  mbist_pass,
  input  logic [MACROS-1:0]     mbist_fail,
  input  logic                  mb_hold,

  input  logic                  overflow_event,
  input  logic                  skip_event,
  input  logic                  drop_event,
  input  logic [15:0]           stack_cycles,

  output logic [27:0]           pps_period,
  input  logic [27:0]           pps_count,

  output logic                  sts_irq
);

  localparam int IRQ_OVERFLOW = 0;
  localparam int IRQ_SKIP = 1;
  localparam int IRQ_RECORD_DROP = 2;
  localparam int IRQ_MBIST_DONE = 3;
  localparam int IRQ_LOCK_CHANGE = 4;

  logic        command_q;         // held SPI command copied, access in this cycle
  logic        answer_q;          // read data sampled, acknowledge in the next cycle
  logic        command_wr_q;
  logic [7:0]  command_addr_q;
  logic [31:0] command_data_q;
  logic        write_strobe;
  logic        station_space;
  logic [3:0]  station;
  logic [2:0]  index;
  logic        rx_enable_q;
  logic        rx_reset_q;
  logic        inject_q;
  logic [3:0]  sel_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_events;
  logic        mbist_done_q;
  logic [15:0] overflow_count_q;
  logic [15:0] skip_count_q;
  logic [15:0] drop_count_q;
  logic [31:0] constraint_ns_q [STATIONS];
  logic [31:0] constraint_ew_q [STATIONS];
  logic [31:0] read_data;

  // SPI HANDSHAKE
  // The held command is copied once the synchronized request is seen, answered in the next cycle,
  // and the acknowledge stays up until the request has fallen.
  // A read is answered one cycle later than a write, because sched's configuration read port
  // gives its data from the second cycle of the command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 1'b0;
      answer_q <= 1'b0;
      spi_ack <= 1'b0;
    end else begin
      command_q <= spi_req && !spi_ack && !command_q && !answer_q;
      answer_q <= command_q;
      if (answer_q)
        spi_ack <= 1'b1;
      else if (!spi_req)
        spi_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spi_req && !spi_ack && !command_q && !answer_q) begin
      command_wr_q <= spi_wr;
      command_addr_q <= spi_addr;
      command_data_q <= spi_wdata;
    end
  end

  assign write_strobe = command_q && command_wr_q;
  assign station_space = command_addr_q[7];
  assign station = command_addr_q[6:3];
  assign index = command_addr_q[2:0];

  // STATION SETTINGS
  assign cfg_wr = write_strobe && station_space && index <= 3'd5;
  assign cfg_station = station;
  assign cfg_index = index;
  assign cfg_data = command_data_q;
  assign cfg_rd_station = station;
  assign cfg_rd_index = index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        constraint_ns_q[s] <= {16'd0, RESET_C0};
        constraint_ew_q[s] <= 32'd0;
      end
    end else if (write_strobe && station_space) begin
      if (index == 3'd4)
        constraint_ns_q[station] <= command_data_q;
      if (index == 3'd5)
        constraint_ew_q[station] <= command_data_q;
    end
  end

  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      constraint_flat[64*s +: 64] = {constraint_ew_q[s], constraint_ns_q[s]};
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable_q <= 1'b0;
      rx_reset_q <= 1'b0;
      stack_shift <= RESET_STACK_SHIFT;
      mu_shift <= RESET_MU_SHIFT;
      track_point <= RESET_TRACK_POINT;
      inject_q <= 1'b0;
      sel_q <= 4'd0;
      irq_enable_q <= 5'd0;
      pps_period <= RESET_PPS_PERIOD;
      lock_mask <= 16'd0;
    end else if (write_strobe && !station_space) begin
      case (command_addr_q)
        ADDR_CTRL: begin
          rx_enable_q <= command_data_q[0];
          rx_reset_q <= command_data_q[1];
          stack_shift <= command_data_q[7:4];
          mu_shift <= command_data_q[11:8];
          track_point <= command_data_q[22:16];
        end
        ADDR_MBIST_CTRL: begin
          inject_q <= command_data_q[1];
          sel_q <= command_data_q[7:4];
        end
        ADDR_IRQ_ENABLE: irq_enable_q <= command_data_q[4:0];
        ADDR_PPS_PERIOD: pps_period <= command_data_q[27:0];
        ADDR_LOCK_MASK: lock_mask <= command_data_q[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_clear <= 1'b1;
      mbist_start <= 1'b0;
    end else begin
      rx_clear <= rx_reset_q || !rx_enable_q;
      mbist_start <= write_strobe && !station_space && command_addr_q == ADDR_MBIST_CTRL && command_data_q[0];
    end
  end

  assign mbist_inject = inject_q;
  assign mbist_sel = sel_q;

  // INTERRUPTS
  // An event in the cycle of a clearing write stays set.
  assign irq_events[IRQ_OVERFLOW] = overflow_event;
  assign irq_events[IRQ_SKIP] = skip_event;
  assign irq_events[IRQ_RECORD_DROP] = drop_event;
  assign irq_events[IRQ_MBIST_DONE] = mbist_done && !mbist_done_q;
  assign irq_events[IRQ_LOCK_CHANGE] = lock_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_q <= 1'b0;
      irq_status_q <= 5'd0;
      sts_irq <= 1'b0;
    end else begin
      mbist_done_q <= mbist_done;
      if (write_strobe && !station_space && command_addr_q == ADDR_IRQ_STATUS)
        irq_status_q <= (irq_status_q & ~command_data_q[4:0]) | irq_events;
      else
        irq_status_q <= irq_status_q | irq_events;
      sts_irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count_q <= 16'd0;
      skip_count_q <= 16'd0;
      drop_count_q <= 16'd0;
    end else begin
      if (overflow_event && overflow_count_q != 16'hFFFF)
        overflow_count_q <= overflow_count_q + 16'd1;
      if (skip_event && skip_count_q != 16'hFFFF)
        skip_count_q <= skip_count_q + 16'd1;
      if (drop_event && drop_count_q != 16'hFFFF)
        drop_count_q <= drop_count_q + 16'd1;
    end
  end

  // READ
  always_comb begin
    read_data = 32'd0;
    if (station_space) begin
      case (index)
        3'd4: read_data = constraint_ns_q[station];
        3'd5: read_data = constraint_ew_q[station];
        3'd6, 3'd7: read_data = 32'd0;
        default: read_data = cfg_rd_data;
      endcase
    end else begin
      case (command_addr_q)
        ADDR_ID: read_data = CHIP_ID;
        ADDR_CTRL: read_data = {9'd0, track_point, 4'd0, mu_shift, stack_shift, 2'd0, rx_reset_q, rx_enable_q};
        ADDR_STATUS: read_data = {station_valid, 11'd0, !rx_clear && !mb_hold, sts_lock, mbist_pass, mbist_done, mbist_busy};
        ADDR_MBIST_CTRL: read_data = {24'd0, sel_q, 2'd0, inject_q, 1'b0};
        ADDR_MBIST_FAIL: read_data = {22'd0, mbist_fail};
        ADDR_IRQ_STATUS: read_data = {27'd0, irq_status_q};
        ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable_q};
        ADDR_OVERFLOW_COUNT: read_data = {16'd0, overflow_count_q};
        ADDR_SKIP_COUNT: read_data = {16'd0, skip_count_q};
        ADDR_DROP_COUNT: read_data = {16'd0, drop_count_q};
        ADDR_PPS_PERIOD: read_data = {4'd0, pps_period};
        ADDR_LOCK_MASK: read_data = {16'd0, lock_mask};
        ADDR_STACK_CYCLES: read_data = {16'd0, stack_cycles};
        ADDR_PPS_COUNT: read_data = {4'd0, pps_count};
        default: read_data = 32'd0;
      endcase
    end
  end

  // Read data is zero while in reset, so a read that meets a reset returns 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spi_rdata <= 32'd0;
    else if (answer_q && !command_wr_q)
      spi_rdata <= read_data;
  end

endmodule
