// Adds the four products of a point's output or projection and scales the total to 16 bits.
module steer_sum #(
  parameter bit PAIRED = 1'b1     // all four products arrive together, else two pairs on consecutive cycles
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            in_valid,
  input  logic            in_is_p,
  input  logic            in_second,
  input  logic [3:0][31:0] product,
  output logic            out_valid,
  output logic            out_is_p,
  output logic [15:0]     out_value
);

  logic signed [33:0] total;
  logic signed [19:0] scaled;

  function automatic logic [67:0] compress(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  if (PAIRED) begin : g_paired

    logic [33:0] sum_q;     // the four products in carry-save form
    logic [33:0] carry_q;
    logic [33:0] level1 [2];
    logic [33:0] level2 [2];
    logic        valid_q;
    logic        is_p_q;

    // CARRY-SAVE SUM
    always_comb begin
      {level1[0], level1[1]} = compress(34'($signed(product[0])), 34'($signed(product[1])), 34'($signed(product[2])));
      {level2[0], level2[1]} = compress(level1[0], level1[1], 34'($signed(product[3])));
    end

    always_ff @(posedge clk) begin
      sum_q <= level2[0];
      carry_q <= level2[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        is_p_q <= 1'b0;
      end else begin
        valid_q <= in_valid & ~clear;
        is_p_q <= in_is_p;
      end
    end

    assign total = $signed(sum_q + carry_q);
    assign out_valid = valid_q;
    assign out_is_p = is_p_q;

  end else begin : g_serial

    logic signed [32:0] pair_q;
    logic signed [32:0] first_q;   // the pair of the cycle before
    logic               valid_q;
    logic               second_q;
    logic               is_p_q;

    // PAIR SUMS
    always_ff @(posedge clk) begin
      pair_q <= 33'($signed(product[0])) + 33'($signed(product[1]));
      first_q <= pair_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        second_q <= 1'b0;
        is_p_q <= 1'b0;
      end else begin
        valid_q <= in_valid & ~clear;
        second_q <= in_second;
        is_p_q <= in_is_p;
      end
    end

    assign total = 34'(first_q) + 34'(pair_q);
    assign out_valid = valid_q & second_q;
    assign out_is_p = is_p_q;

  end

  // SCALE AND SATURATE
  assign scaled = total[33:14];

  always_comb begin
    if (scaled[19:15] != {5{scaled[19]}}) begin
      out_value = scaled[19] ? 16'h8000 : 16'h7FFF;
    end else begin
      out_value = scaled[15:0];
    end
  end

endmodule
