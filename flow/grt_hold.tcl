source flow/setup.tcl
load_stage 7_1_grt
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antennanp}

# HOLD ON THE GLOBAL ROUTES, BOTH CORNERS
# Both corners are loaded, so that a hold buffer is kept off a path that the slow corner needs for
# setup: in route-13 this step ran at the fast corner alone, and its 151 hold buffers with a new
# routing of every net took setup at the slow corner from -0.926 ns to -1.538 ns. A session with
# both corners reads the paths from and to the generated output clocks wrong (flow/setup.tcl), so
# their hold is left out here, as in the repair after the tree; the steps that time each corner
# alone after the tree (flow/corner_hold.tcl) repaired it with 0.1 ns in hand. The changed nets are
# routed incrementally, and overflow stops the stage. The margin is twice the target, for the
# detailed routes. Endpoints that the repair leaves below it get a delay cell each where their
# setup allows (mend_hold, flow/setup.tcl): route-15 ended this step at -0.043 ns.
set_false_path -hold -from [get_clocks {out_clk out_stb}]
set_false_path -hold -to [get_clocks {out_clk out_stb}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set fences [lift_fences]
repair_timing -hold -hold_margin 0.1 -max_utilization 70
puts "HOLD [mend_hold 0.1 1.0 grt_hold_mend] endpoints mended after the repair"
source flow/grt_layers.tcl
global_route -start_incremental
restore_fences $fences
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_hold.rpt
check_placement -verbose -report_file_name $flow_dir/reports/grt_hold_placement.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 7_grt
