// Polyphase decimate-by-ten FIR for both loops on one shared multiplier.
module decim
  import icefisher_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_clear,
  input  logic                   in_valid,
  input  logic [ADC_BITS-1:0]    in_ns,
  input  logic [ADC_BITS-1:0]    in_ew,
  output logic                   dec_valid,
  output logic [SAMPLE_BITS-1:0] dec_ns,
  output logic [SAMPLE_BITS-1:0] dec_ew
);

  // The coefficient magnitudes add up to 272,140, so a full-scale input keeps every partial
  // sum within 31 bits and every output within +-17,009. The 16-bit output clamp would
  // never act and is left out.
  localparam int SUM_BITS = 31;
  localparam int PRODUCT_BITS = 29;

  logic signed [ADC_BITS-1:0] input_ns_q;
  logic signed [ADC_BITS-1:0] input_ew_q;
  logic [3:0]                 phase_q;       // input index mod 10
  logic [1:0]                 head_q;        // partial sum slot of the next output
  logic                       issue_q;
  logic [3:0]                 step_q;        // {channel, tap group, coefficient byte}

  logic                       channel;
  logic [1:0]                 group;
  logic                       high;
  logic [5:0]                 tap;
  logic signed [15:0]         coef;

  logic                       operand_valid_q;
  logic                       operand_channel_q;
  logic [1:0]                 operand_slot_q;
  logic                       operand_high_q;
  logic                       operand_final_q;
  logic signed [ADC_BITS-1:0] operand_x_q;
  logic signed [8:0]          operand_byte_q;

  logic                       product_valid_q;
  logic                       product_channel_q;
  logic [7:0]                 product_select_q;  // one-hot partial sum {channel, slot}
  logic                       product_final_q;
  logic signed [PRODUCT_BITS-1:0] product_q;

  logic [7:0]                 operand_select;    // one-hot partial sum of the operands
  logic signed [SUM_BITS-1:0] sum_q [2][4];
  logic signed [SUM_BITS-1:0] sum_read;
  logic signed [SUM_BITS-1:0] sum_old_q;
  logic signed [SUM_BITS-1:0] sum_new;

  // INPUT AND STEP SEQUENCE
  // Sixteen steps per input, two per product, well inside the 33 cycles between inputs.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_q <= 4'd0;
      head_q <= 2'd0;
      issue_q <= 1'b0;
      step_q <= 4'd0;
    end else if (rx_clear) begin
      phase_q <= 4'd0;
      head_q <= 2'd0;
      issue_q <= 1'b0;
      step_q <= 4'd0;
    end else if (in_valid) begin
      issue_q <= 1'b1;
      step_q <= 4'd0;
    end else if (issue_q) begin
      step_q <= step_q + 4'd1;
      if (step_q == 4'd15) begin
        issue_q <= 1'b0;
        phase_q <= (phase_q == 4'd9) ? 4'd0 : phase_q + 4'd1;
        if (phase_q == 4'd9)
          head_q <= head_q + 2'd1;
      end
    end

  always_ff @(posedge clk)
    if (in_valid) begin
      input_ns_q <= in_ns;
      input_ew_q <= in_ew;
    end

  // Input 10q + r meets tap 10d + 9 - r on its way into output q + d.
  assign channel = step_q[3];
  assign group = step_q[2:1];
  assign high = step_q[0];
  assign tap = 6'd10 * group + 6'd9 - 6'(phase_q);
  assign coef = decim_coef(int'(tap));

  // OPERANDS
  // The coefficient goes in a byte at a time: the low byte unsigned, the high byte signed.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      operand_valid_q <= 1'b0;
    else
      operand_valid_q <= issue_q & ~rx_clear;

  always_ff @(posedge clk) begin
    operand_channel_q <= channel;
    operand_slot_q <= head_q + group;
    operand_high_q <= high;
    operand_final_q <= high && group == 2'd0 && phase_q == 4'd9;
    operand_x_q <= channel ? input_ew_q : input_ns_q;
    operand_byte_q <= high ? {coef[15], coef[15:8]} : {1'b0, coef[7:0]};
  end

  // MULTIPLY
  // The high byte's product is shifted here, so the accumulate stage holds only the add.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= operand_valid_q & ~rx_clear;

  assign operand_select = 8'(1) << {operand_channel_q, operand_slot_q};

  always_ff @(posedge clk) begin
    product_channel_q <= operand_channel_q;
    product_select_q <= operand_select;
    product_final_q <= operand_final_q;
    product_q <= (PRODUCT_BITS'(operand_x_q * operand_byte_q)) <<< (operand_high_q ? 8 : 0);
  end

  // PARTIAL SUM READ
  // The partial sum that a product adds to is read a stage ahead, beside the multiply, so that
  // the accumulate stage holds only the add. With the select, the read and the add in one stage
  // the path from the select register missed by 1.4 ns at the slow corner on the routed chip. The
  // two bytes of one coefficient add to one slot on consecutive cycles, so a read of the slot that
  // the accumulate stage writes in the same cycle takes the value written; a clear takes zero, as
  // every slot does.
  always_comb begin
    sum_read = '0;
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 4; s++)
        sum_read |= sum_q[c][s] & {SUM_BITS{operand_select[4*c + s]}};
  end

  always_ff @(posedge clk)
    if (rx_clear)
      sum_old_q <= '0;
    else if (product_valid_q && product_select_q == operand_select)
      sum_old_q <= product_final_q ? '0 : sum_new;
    else
      sum_old_q <= sum_read;

  // ACCUMULATE
  assign sum_new = sum_old_q + SUM_BITS'(product_q);

  // A slot restarts from zero once its output is taken, ready for output q + 4.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 4; s++)
          sum_q[c][s] <= '0;
    end else if (rx_clear) begin
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 4; s++)
          sum_q[c][s] <= '0;
    end else if (product_valid_q) begin
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 4; s++)
          if (product_select_q[4*c + s])
            sum_q[c][s] <= product_final_q ? '0 : sum_new;
    end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= product_valid_q & product_final_q & product_channel_q & ~rx_clear;

  always_ff @(posedge clk)
    if (product_valid_q && product_final_q) begin
      if (product_channel_q)
        dec_ew <= sum_new[SUM_BITS-1:DECIM_SHIFT];
      else
        dec_ns <= sum_new[SUM_BITS-1:DECIM_SHIFT];
    end

endmodule
