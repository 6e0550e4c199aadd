// Free-running one-pulse-per-second counter on sys_clk.
module pps_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] period,
  output logic [27:0] count,
  output logic        pps
);

  logic wrap;

  // A period written below the current count wraps at once instead of running through 2^28.
  assign wrap = count >= period;

  // The output is low in reset, so it rises one cycle after the count starts at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 28'd0;
      pps <= 1'b0;
    end else begin
      count <= wrap ? 28'd0 : count + 28'd1;
      pps <= wrap || (count[27:20] == 8'd0 && count[19:0] != 20'hFFFFF);
    end
  end

endmodule
