// Reset synchronizer: asserts at once, releases two clock edges later, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic tst_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      release_q <= meta_q;
    end
  end

  // The pad controls the reset directly during scan.
  assign rst_n_out = tst_mode ? rst_n_in : release_q;

endmodule
