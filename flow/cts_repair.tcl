source flow/setup.tcl
load_stage 6_3_clock

# TIMING REPAIR
# The port budgets count from the clock arrival at the registers, so the constraints are read
# now that the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
# With both corners loaded, paths into and out of the generated output clocks read wrong (the fast
# corner takes the slow latency up to their divider): in a trial the session read out_clk hold
# -1.23 ns where each corner alone reads no hold miss, and its hold repair put 2.9 ns of delay cells
# into the reset tree. Hold repair here leaves those paths out; the next two steps repair each
# corner alone, those paths included (flow/corner_hold.tcl).
set_false_path -hold -from [get_clocks {out_clk out_stb}]
set_false_path -hold -to [get_clocks {out_clk out_stb}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# Setup keeps 0.3 ns in hand for the wires that placement estimates short.
set_signal_wire_factor 1.5
repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 70
remove_rebuffer_chains
set_signal_wire_factor 1.0
repair_timing -hold -hold_margin 0.05 -max_utilization 70
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/cts_repair_placement.rpt

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 6_4_repair
