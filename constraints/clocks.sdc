# SYS_CLK
create_clock -name sys_clk -period 7.5 [get_ports sys_clk]

# ADC_CLK
create_clock -name adc_clk -period 250 [get_ports adc_clk]

# SPI_SCLK
create_clock -name spi_sclk -period 100 [get_ports spi_sclk]

# OUT_CLK
# Defined on the buffer after the divider register, because a generated clock on the register's own
# output stops the clock tree builder. Every edge of out_clk follows a rising sys_clk edge.
create_generated_clock -name out_clk -source [get_ports sys_clk] -divide_by 4 \
  [get_pins {u_core.u_clocks_resets.u_out_clk_buf.u_buf/X}]

# OUT_STB
# out_clk leaves through the out_stb pad as the strobe of the output port.
create_generated_clock -name out_stb -source [get_pins {u_core.u_clocks_resets.u_out_clk_buf.u_buf/X}] \
  -master_clock out_clk -divide_by 1 [get_ports out_stb]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
