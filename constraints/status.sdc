# STATUS
# The board treats the status outputs as asynchronous and only needs them to change within 20 ns of
# the sys_clk edge at the pin, which is longer than a period. They are checked at the third edge
# instead: 3 x 7.5 - 2.5 = 20 ns.
set_output_delay -clock sys_clk -min 0 [get_ports {sts_pps sts_irq sts_lock}]
set_output_delay -clock sys_clk -max 2.5 [get_ports {sts_pps sts_irq sts_lock}]
set_multicycle_path -setup 3 -to [get_ports {sts_pps sts_irq sts_lock}]
set_multicycle_path -hold 2 -to [get_ports {sts_pps sts_irq sts_lock}]
