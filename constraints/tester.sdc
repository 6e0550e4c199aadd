# TESTER INPUTS
# The tester drives its inputs from 10 ns to 30 ns after the rising scan_clk edge, so falling-edge
# flops at the head of a chain keep 10 ns, and hold at the rising edge needs no padding.
set scan_inputs [get_ports {adc_d[*] spi_cs_n spi_mosi sys_rst_n tst_scan_en}]
set_input_delay -clock scan_clk -min 10 $scan_inputs
set_input_delay -clock scan_clk -max 30 $scan_inputs

# TESTER OUTPUTS
# The tester strobes 10 ns before the next rising edge. out_stb carries scan_clk itself in this mode.
set scan_outputs [get_ports {out_d[*] out_stb spi_miso sts_pps sts_irq sts_lock}]
set_output_delay -clock scan_clk -min 0 $scan_outputs
set_output_delay -clock scan_clk -max 10 $scan_outputs
