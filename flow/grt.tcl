source flow/setup.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
# Metal2 carries most pin access, so it keeps the most spare capacity; the detailed router then
# needs far fewer passes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $flow_dir/reports/congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/grt_electrical.rpt
report_design_area

save_stage 7_grt
