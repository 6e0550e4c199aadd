# OUT_D
# Launched on the falling edge of out_clk, so the data is centred on the strobe's rising edge. The
# board receiver needs 8 ns of setup and 2 ns of hold against out_stb.
set_output_delay -clock out_stb -min -2 [get_ports {out_d[*]}]
set_output_delay -clock out_stb -max 8 [get_ports {out_d[*]}]
