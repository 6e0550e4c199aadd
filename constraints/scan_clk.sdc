# SCAN_CLK
# In scan mode the test clock muxes put every flop on the sys_clk pad.
create_clock -name scan_clk -period 40 [get_ports sys_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
