// DDR capture of the ADC loop pair and its toggle-qualified crossing into sys_clk.
module adc_if
  import icefisher_pkg::*;
(
  input  logic                adc_clk,
  input  logic                adc_rst_n,
  input  logic                clk,
  input  logic                rst_n,
  input  logic [ADC_BITS-1:0] adc_d,
  output logic                sample_valid,
  output logic [ADC_BITS-1:0] sample_ns,
  output logic [ADC_BITS-1:0] sample_ew
);

  logic [ADC_BITS-1:0] rise_ns_q;
  logic [ADC_BITS-1:0] pair_ns_q;
  logic [ADC_BITS-1:0] pair_ew_q;
  logic                toggle_q;
  logic                toggle_sync;
  logic                toggle_seen_q;
  logic                take;

  // ADC CLOCK DOMAIN
  always_ff @(posedge adc_clk)
    rise_ns_q <= adc_d;

  // The pair is written on the EW edge and then holds for a full adc_clk period.
  always_ff @(negedge adc_clk) begin
    pair_ns_q <= rise_ns_q;
    pair_ew_q <= adc_d;
  end

  always_ff @(negedge adc_clk or negedge adc_rst_n)
    if (!adc_rst_n)
      toggle_q <= 1'b0;
    else
      toggle_q <= ~toggle_q;

  // CROSSING
  sync_2ff u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (toggle_q),
    .q    (toggle_sync)
  );

  assign take = toggle_sync ^ toggle_seen_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      sample_valid <= take;
    end

  always_ff @(posedge clk)
    if (take) begin
      sample_ns <= pair_ns_q;
      sample_ew <= pair_ew_q;
    end

endmodule
