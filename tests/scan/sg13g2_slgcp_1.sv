// The kit's scan clock gate, which the Liberty describes only by a state table.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK)
      enable_q = GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule
