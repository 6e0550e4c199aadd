# PATHS FROM AND TO THE OUTPUT CLOCKS
# Read by flow/correlate.tcl, which loads both corners: with both, the divided output clocks take
# the slow corner's latency up to their divider at the fast corner too, so these paths read wrong
# (flow/setup.tcl, LIBERTY) and are left out; flow/stage_timing.tcl times them at each corner alone.
# The constraints are read from a file of their own because OpenSTA looks for the file and line of
# an exception among the calling frames, and failed on correlate.tcl's own frames ("list element in
# braces followed by "]" instead of space").
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]
