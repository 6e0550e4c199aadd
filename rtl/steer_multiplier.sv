// Signed 16 x 16 multiplier in two stages: Booth rows reduced to carry-save form, then the final add.
module steer_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic [16:0] b_code;       // b with the zero below bit 0 for the radix-4 digits
  logic [31:0] rows [9];
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  logic [31:0] level4 [2];
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // BOOTH ROWS
  // Each row is digit * a with its sign bit inverted. The constant row undoes the inversion for all
  // eight rows and carries the +1 of every negated digit.
  assign b_code = {b, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic negate;
      logic single;
      logic double;
      logic [16:0] magnitude;
      negate = b_code[2*j+2];
      single = b_code[2*j+1] ^ b_code[2*j];
      double = (b_code[2*j+2] & ~b_code[2*j+1] & ~b_code[2*j]) | (~b_code[2*j+2] & b_code[2*j+1] & b_code[2*j]);
      magnitude = ({17{single}} & {a[15], a}) | ({17{double}} & {a, 1'b0});
      magnitude = magnitude ^ {17{negate}};
      rows[j] = 32'({~magnitude[16], magnitude[15:0]}) << (2 * j);
    end
    rows[8] = 32'hAAAB_0000;
    for (int j = 0; j < 8; j++) begin
      rows[8][2*j] = b_code[2*j+2];
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    sum_q <= level4[0];
    carry_q <= level4[1];
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
