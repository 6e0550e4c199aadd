source flow/setup.tcl
load_stage 6_2_skew

# TIMING REPAIR
# The port budgets count from the clock arrival at the registers, so the constraints are read
# now that the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -max_passes 5 -max_utilization 70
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

save_stage 6_3_repair
