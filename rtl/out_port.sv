// Record FIFO on sys_clk feeding the 4-bit output port that launches on the falling edge of out_clk.
module out_port (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_clear,
  input  logic out_clk_in,
  input  logic out_rst_n,
  input  logic rec_valid,
  input  logic [63:0] rec_data,
  output logic [3:0] out_d,
  output logic out_stb,
  output logic drop_event
);

  localparam int DEPTH = 8;
  localparam logic [3:0] START_NIBBLE = 4'hA;

  // RECORD FIFO
  logic [63:0] fifo_q [DEPTH];
  logic [3:0] write_ptr_q;       // wrap bit above the entry index
  logic [3:0] read_ptr_q;
  logic in_flight_q;             // head record handed to the out_clk side
  logic send_q;                  // toggles at each hand-over
  logic drop_q;
  logic ack_q;                   // out_clk side, toggles when a record's last nibble is launched

  logic empty;
  logic full;
  logic accept;
  logic pop;
  logic hand_over;

  assign empty = write_ptr_q == read_ptr_q;
  assign full = write_ptr_q == {~read_ptr_q[3], read_ptr_q[2:0]};
  assign accept = rec_valid && !full;
  assign pop = in_flight_q && ack_q == send_q;
  assign hand_over = !in_flight_q && !empty && !rx_clear;

  // A record offered during a receive-path reset lands in an entry that the reset leaves free.
  always_ff @(posedge clk) begin
    if (accept)
      fifo_q[write_ptr_q[2:0]] <= rec_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q <= 4'd0;
      in_flight_q <= 1'b0;
      send_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (pop)
        read_ptr_q <= read_ptr_q + 4'd1;

      // A receive-path reset keeps only the record that the out_clk side is sending.
      if (rx_clear)
        write_ptr_q <= read_ptr_q + {3'd0, in_flight_q};
      else if (accept)
        write_ptr_q <= write_ptr_q + 4'd1;

      if (hand_over)
        in_flight_q <= 1'b1;
      else if (pop)
        in_flight_q <= 1'b0;

      if (hand_over)
        send_q <= !send_q;

      drop_q <= rec_valid && full && !rx_clear;
    end
  end

  // OUT_CLK SIDE
  // out_clk is sys_clk / 4 from a divider register, so these paths are timed as synchronous ones.
  // The head record is written before it is handed over and moves only a sys_clk cycle after its
  // last nibble is launched, so it is stable for at least one out_clk period before each sample.
  // send_q can change at an edge that out_clk shares, and a start one out_clk period later is
  // then equally correct.
  logic [63:0] head;
  logic [4:0] step_q;            // 0 idle, 31 to 16 nibbles 15 to 0, 15 closing idle nibble
  logic [3:0] out_d_q;

  assign head = fifo_q[read_ptr_q[2:0]];

  always_ff @(negedge out_clk_in or negedge out_rst_n) begin
    if (!out_rst_n) begin
      step_q <= 5'd0;
      ack_q <= 1'b0;
      out_d_q <= 4'h0;
    end else if (step_q[4]) begin
      out_d_q <= head[{step_q[3:0], 2'b00} +: 4];
      step_q <= step_q - 5'd1;
      if (step_q == 5'd16)
        ack_q <= !ack_q;
    end else if (step_q != 5'd0) begin
      out_d_q <= 4'h0;
      step_q <= 5'd0;
    end else if (send_q != ack_q) begin
      out_d_q <= START_NIBBLE;
      step_q <= 5'd31;
    end else begin
      out_d_q <= 4'h0;
    end
  end

  // OUTPUTS
  // out_stb is out_clk itself, passed through as a plain wire to the pad.
  assign out_d = out_d_q;
  assign out_stb = out_clk_in;
  assign drop_event = drop_q;

endmodule
