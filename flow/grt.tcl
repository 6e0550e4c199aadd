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
# GRT_ALLOW_CONGESTION=1 lets a congested result through to detailed routing, for a first look at
# every later check; the overflow stays in the log and in the congestion report.
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set congestion_args {-allow_congestion}
}
global_route -congestion_iterations 15 -verbose {*}$congestion_args \
  -congestion_report_file $flow_dir/reports/congestion.rpt

# ANTENNAS
# Repair waits for detailed routing: here every round of diodes reran the congested incremental
# routing for about 15 minutes.
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/grt_electrical.rpt
report_design_area

save_stage 7_grt
