source flow/setup.tcl
load_stage 6_6_hold_slow

# SCAN MODE HOLD
# In scan mode every register takes scan_clk, so capture paths between the functional clock
# domains become timed paths with the tree's skew between them. Func mode bounds those crossings
# without a hold check, so their hold is repaired here, on the scan mode constraints.
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# MISO's scan-mode output budget is a setup path of this mode only (-0.035 ns in a trial after the
# test clock taps), so setup is repaired here too.
set_signal_wire_factor 1.5
repair_timing -setup -setup_margin 0.1 -max_passes 5 -max_utilization 70
remove_rebuffer_chains
set_signal_wire_factor 1.0
repair_timing -hold -hold_margin 0.05 -max_utilization 70
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/scan_hold_placement.rpt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 6_cts
