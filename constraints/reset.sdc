# SYS_RST_N
# The reset pad is asynchronous to every clock: it asserts at once and is released through one
# synchronizer per domain, so its path into them is only bounded.
set_max_delay 7.5 -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]
