# TESTER INPUTS
# The tester drives its inputs from 5 ns to 12 ns after the rising scan_clk edge. Falling-edge flops
# lead the chains and capture at 20 ns, so every input must settle well before the falling edge,
# and 5 ns keeps the rising-edge flops' hold without padding.
set scan_inputs [get_ports {adc_d[*] spi_cs_n spi_mosi sys_rst_n tst_scan_en}]
set_input_delay -clock scan_clk -min 5 $scan_inputs
set_input_delay -clock scan_clk -max 12 $scan_inputs

# TESTER OUTPUTS
# The tester strobes 10 ns before the next rising edge. out_stb carries scan_clk itself in this mode.
set scan_outputs [get_ports {out_d[*] out_stb spi_miso sts_pps sts_irq sts_lock}]
set_output_delay -clock scan_clk -min 0 $scan_outputs
set_output_delay -clock scan_clk -max 10 $scan_outputs
