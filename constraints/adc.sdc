# ADC DATA
# Valid from 30 ns before to 30 ns after each adc_clk edge at the pins. NS is taken on the rising
# edge and EW on the falling one, so each edge launches the word for the other, half a period away.
set_input_delay -clock adc_clk -min 30 [get_ports {adc_d[*]}]
set_input_delay -clock adc_clk -max 95 [get_ports {adc_d[*]}]
set_input_delay -clock adc_clk -clock_fall -min 30 -add_delay [get_ports {adc_d[*]}]
set_input_delay -clock adc_clk -clock_fall -max 95 -add_delay [get_ports {adc_d[*]}]

# CROSSING TO SYS_CLK
# The sample pair is held for a whole adc_clk period and taken after its toggle has passed a
# two-flop synchronizer, so one sys_clk period bounds the toggle and the held pair alike.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks sys_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks sys_clk]

# SHIFT PATHS
# Shift paths also cross between adc_clk registers and the other clocks' registers where a chain
# changes tree at a lockup latch. Nothing functional crosses there, and one sys_clk period bounds
# them like the functional crossing above.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {sys_clk spi_sclk}] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks {sys_clk spi_sclk}] -to [get_clocks adc_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks out_clk]
