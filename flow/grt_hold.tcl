source flow/setup.tcl
if {$::flow_corners ne "fast"} {
  utl::error FLW 157 "the fast corner's hold step runs with CORNERS=fast, not '$::flow_corners'"
}
load_stage 7_1_grt
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antennanp}

# HOLD AT THE FAST CORNER
# On the global routes that the slow corner's stage stored; the nets that the repair changes are
# then routed with every other net again, as the stage before it ended. The margin is twice the
# target, since routing every net again moved hold by 10 ps in a trial.
estimate_parasitics -global_routing
report_worst_slack -min
set fences [lift_fences]
repair_timing -hold -hold_margin 0.1 -max_utilization 70
restore_fences $fences
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/grt_hold_placement.rpt
source flow/grt_layers.tcl
global_route -congestion_iterations 15 -verbose \
  -congestion_report_file $flow_dir/reports/congestion_hold.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 7_grt
