// Clock buffer that gives a divided clock a cell output to be defined on.
module clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_buf (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
