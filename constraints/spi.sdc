# MOSI AND CS_N
# The host changes MOSI and spi_cs_n from the falling SCLK edge up to 10 ns after it, and the slave
# samples on the rising edge. The frame reset that spi_cs_n drives is timed as recovery against SCLK.
set_input_delay -clock spi_sclk -clock_fall -min 0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 10 [get_ports {spi_mosi spi_cs_n}]

# MISO
# Launched on the falling edge and valid 40 ns later, 10 ns ahead of the host's rising sample edge.
set_output_delay -clock spi_sclk -min 0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 10 [get_ports spi_miso]

# CROSSINGS WITH SYS_CLK
# The request is a level through a two-flop synchronizer, and the command, address and write data
# are held until it is acknowledged. One sys_clk period bounds them.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks sys_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks sys_clk]

# The read data is held before its flag passes the SCLK-side synchronizer, and the acknowledge clears
# the request flop asynchronously. Both are bounded by one sys_clk period as well.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks spi_sclk]
