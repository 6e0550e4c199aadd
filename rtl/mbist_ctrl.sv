// March C- controller for all ten macros, with the entry and exit sequence around the BIST enables.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       start,
  input  logic [3:0] inject_sel,
  input  logic       inject,
  input  logic [9:0] fail,
  input  logic       sched_idle,
  input  logic       stack_idle,
  input  logic       steer_idle,
  input  logic       track_idle,
  output logic       mb_bist_en,
  output logic       mb_valid,
  output logic       mb_write,
  output logic       mb_read,
  output logic [7:0] mb_addr,
  output logic       mb_pattern,
  output logic       mb_clear,
  output logic [9:0] mb_inject,
  output logic       mb_hold,
  output logic       mb_clear_valid,
  output logic       busy,
  output logic       done,
  output logic       pass
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FLUSH,
    LEAVE,
    FINISH
  } state_t;

  state_t     state_q;
  logic       gclk;
  logic [1:0] timer_q;
  logic       timer_done;
  logic       all_idle_q;
  logic [2:0] element_q;    // March element 0..5
  logic       second_q;     // second operation of a two-operation element
  logic [7:0] address_q;
  logic       two_ops;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       op_write;
  logic       op_pattern;

  // CLOCK GATE
  clk_gate u_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = element_q >= 3'd1 && element_q <= 3'd4;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign next_descending = element_q == 3'd2 || element_q == 3'd3;
  assign last_address = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign op_write = element_q == 3'd0 || second_q;
  assign op_pattern = second_q ? (element_q == 3'd1 || element_q == 3'd3) : (element_q == 3'd2 || element_q == 3'd4);

  // SEQUENCE
  // Every wait is four cycles: the macro needs idle cycles on both sides of a BIST enable change,
  // the collars switch one cycle after mb_bist_en, and the last read reaches its fail bit three
  // cycles after it leaves here.
  assign timer_done = timer_q == 2'd3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= 2'd0;
      all_idle_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'd0;
      mb_bist_en <= 1'b0;
      mb_hold <= 1'b0;
      mb_clear <= 1'b0;
      mb_clear_valid <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      all_idle_q <= sched_idle & stack_idle & steer_idle & track_idle;
      mb_clear <= 1'b0;
      mb_clear_valid <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            timer_q <= 2'd0;
            mb_hold <= 1'b1;
            mb_clear <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
          end
        end
        DRAIN: begin
          if (!all_idle_q) begin
            timer_q <= 2'd0;
          end else if (timer_done) begin
            state_q <= ENTER;
            timer_q <= 2'd0;
            mb_bist_en <= 1'b1;
          end else begin
            timer_q <= timer_q + 2'd1;
          end
        end
        ENTER: begin
          timer_q <= timer_q + 2'd1;
          if (timer_done) begin
            state_q <= MARCH;
            element_q <= 3'd0;
            second_q <= 1'b0;
            address_q <= 8'd0;
          end
        end
        MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == 3'd5) begin
              state_q <= FLUSH;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end
        FLUSH: begin
          timer_q <= timer_q + 2'd1;
          if (timer_done) begin
            state_q <= LEAVE;
            mb_bist_en <= 1'b0;
          end
        end
        LEAVE: begin
          timer_q <= timer_q + 2'd1;
          if (timer_done) begin
            state_q <= FINISH;
            mb_hold <= 1'b0;
            mb_clear_valid <= 1'b1;
            pass <= ~|fail;
          end
        end
        default: begin
          state_q <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // OPERATION BUS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid <= 1'b0;
      mb_write <= 1'b0;
      mb_read <= 1'b0;
      mb_addr <= 8'd0;
      mb_pattern <= 1'b0;
      mb_inject <= 10'd0;
    end else begin
      mb_valid <= state_q == MARCH;
      mb_write <= state_q == MARCH && op_write;
      mb_read <= state_q == MARCH && !op_write;
      mb_addr <= address_q;
      mb_pattern <= op_pattern;
      mb_inject <= {10{inject}} & (10'd1 << inject_sel);
    end
  end

endmodule
