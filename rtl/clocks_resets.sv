// Test clock muxes, the output clock divider and the reset synchronizers of every domain.
module clocks_resets (
  input  logic sys_clk,
  input  logic adc_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic sys_rst_n,
  input  logic tst_mode,
  output logic adc_clk_muxed,
  output logic spi_sclk_muxed,
  output logic out_clk,
  output logic rst_n,
  output logic adc_rst_n,
  output logic frame_rst_n
);

  logic [1:0] divider_q;
  logic       out_clk_buffered;

  // TEST CLOCK MUXES
  clk_mux u_adc_clk_mux (
    .clk_func (adc_clk),
    .clk_test (sys_clk),
    .select   (tst_mode),
    .clk_out  (adc_clk_muxed)
  );

  clk_mux u_spi_clk_mux (
    .clk_func (spi_sclk),
    .clk_test (sys_clk),
    .select   (tst_mode),
    .clk_out  (spi_sclk_muxed)
  );

  // OUTPUT CLOCK
  always_ff @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n)
      divider_q <= 2'd0;
    else
      divider_q <= divider_q + 2'd1;
  end

  clk_buf u_out_clk_buf (
    .clk_in  (divider_q[1]),
    .clk_out (out_clk_buffered)
  );

  clk_mux u_out_clk_mux (
    .clk_func (out_clk_buffered),
    .clk_test (sys_clk),
    .select   (tst_mode),
    .clk_out  (out_clk)
  );

  // RESETS
  reset_sync u_sys_reset_sync (
    .clk       (sys_clk),
    .rst_n_in  (sys_rst_n),
    .tst_mode  (tst_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk       (adc_clk_muxed),
    .rst_n_in  (sys_rst_n),
    .tst_mode  (tst_mode),
    .rst_n_out (adc_rst_n)
  );

  // SCLK runs only inside a frame, so its logic is held in reset while spi_cs_n is high.
  assign frame_rst_n = tst_mode ? sys_rst_n : ~spi_cs_n;

endmodule
