source flow/setup.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
# The stage times the slow corner alone (make sets CORNERS): with both corners loaded the paths
# from and to the generated output clocks read wrong (flow/setup.tcl), and a trial with both
# spent its timing repair on a misread -2.1 ns at the output data registers and left u_decim at
# -0.90 ns. Hold at the fast corner is repaired in the next step (flow/grt_hold.tcl).
if {$::flow_corners ne "slow"} {
  utl::error FLW 156 "global routing runs with CORNERS=slow, not '$::flow_corners'"
}
# The clock gates' enables keep 0.3 ns more setup through the repairs (flow/setup.tcl).
gate_setup_margin 0.3

# GLOBAL ROUTING
source flow/grt_layers.tcl
# Every routing of this stage may leave overflow on the way (-allow_congestion), and overflow left
# by the last one, after the antenna repair, stops the stage (below). Without the option the
# incremental routing inside repair_design stopped on GRT-0232 in route-25m. GRT_ALLOW_CONGESTION=1
# lets an overflow of the last routing through to detailed routing, with the overflow in the log
# and in the congestion report: a clean checkout of release 1.1 with a netlist of its own ended
# with GRT-0232 here and routed in detail to 0 violations when let through (runs/route-8.rst).
set let_through [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)}]
global_route -congestion_iterations 15 -verbose -allow_congestion \
  -congestion_report_file $flow_dir/reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than the placement's estimate, and the tree's real skew is known now.
# The functional SDC holds the test inputs constant, and repair_design leaves constant nets alone;
# they switch in scan mode, so they are repaired without the case analysis. Every net is routed
# again after each repair. The incremental routing of the changed nets alone, which the flow scripts
# of the tool use and which served route-13 to route-17, left overflow in route-25 and routed the
# nets of logic standing beside the column, where every channel's nets turn north or south, up to
# six times their pin boxes (-6.90 ns after repair_design, -2.57 ns after the second repair, both
# at wires x1.2). With every net routed again and the layer adjustments of flow/grt_layers.tcl,
# route-25's tree ended the stage at -0.54 ns on the plain wire values (route-25mfa).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# WIRES FOR THE SETUP AND ELECTRICAL REPAIRS
# route-14's global routes gave the nets of its 60 worst extracted paths 0.86 of their extracted
# capacitance (median of 904 nets; 0.80 to 0.85 for nets of 10 to 80 fF) and read its setup
# 0.69 ns hopeful, 0.62 ns of it in cell delay from those loads. The setup repairs and
# repair_design here therefore take wires at 1.2 times their per-length values: on route-14's
# global routes that read the same 60 paths 0.2 ns worse than their extraction (1.4 times read
# them 1.1 ns worse). The hold repairs keep the plain values, on which hold read up to 0.12 ns
# better than extracted (flow/grt_hold.tcl).
set grt_factor 1.2
set fences [lift_fences]
set_grt_wire_factor $grt_factor
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
puts "GRT after repair_design (wires x$grt_factor):"
report_worst_slack -max

# The repair keeps 0.2 ns of setup and 0.05 ns of hold in hand. A setup margin of 0.6 ns with
# the plain wire values stopped at the output port's out_d[1] (+0.362 ns) and ended the stage at
# -0.08 ns, against +0.19 ns with 0.2 ns (route-15): a margin covers paths that wires do not
# slow, while the wire factor above weighs each path by its loads.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -max_passes 10 -max_utilization 70
remove_rebuffer_chains
set_grt_wire_factor 1.0
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt
set_grt_wire_factor $grt_factor
puts "GRT after the timing repair's routing (wires x$grt_factor):"
report_worst_slack -max

# FENCES BACK, SECOND TIMING REPAIR
# The fences take the repair's cells back into their channels, and the repair runs again on the
# routes that follow, its new cells joining their channel's fence before legalization, as in
# placement. A timing repair after the antenna repair stops with EST-0104 (inconsistent
# parasitics state), so the diodes go in last.
restore_fences $fences
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $flow_dir/reports/congestion_fences.rpt
estimate_parasitics -global_routing
puts "GRT after the fences came back (wires x$grt_factor):"
report_worst_slack -max
repair_timing -setup -setup_margin 0.2 -max_passes 10 -max_utilization 70
remove_rebuffer_chains
set_grt_wire_factor 1.0
repair_timing -hold -hold_margin 0.05 -max_utilization 70
join_fences
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $flow_dir/reports/congestion_second_repair.rpt
set_grt_wire_factor $grt_factor
puts "GRT after the second timing repair (wires x$grt_factor):"
report_worst_slack -max
report_tns
set_grt_wire_factor 1.0

# ANTENNAS
# Diodes and jumpers go in last, on the routes that detailed routing will follow: a timing repair
# after the antenna repair stops with EST-0104 (inconsistent parasitics state). The repair
# legalizes its diodes itself, with the fences lifted, since a channel's rows can be full; the
# legalizer then fails on them with the fences in place (DPL-0036). A diode that reaches past its
# fence leaves its group, as in detailed routing. The repair's own routing allows congestion, as
# every routing of the stage does: with Metal2 at 0.65 it stopped on GRT-0232 in route-26b, where
# the second repair's routing had left 4 edges beside decim one track over. Overflow left by the
# last routing stops the stage, unless GRT_ALLOW_CONGESTION=1 lets it through.
set fences [lift_fences]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
set last_report $flow_dir/reports/congestion_antennas.rpt
file delete -force $last_report
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $last_report
set overflow_edges 0
if {[file exists $last_report]} {
  set report [open $last_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow_edges
    }
  }
  close $report
}
puts "GRT overflow left by the last routing: $overflow_edges congested edges"
if {$overflow_edges > 0 && !$let_through} {
  utl::error FLW 157 "global routing left $overflow_edges congested edges ($last_report)"
}
restore_fences $fences
puts "FENCES [release_outside_fences] cells reaching past their fence left their group"
check_placement -verbose -report_file_name $flow_dir/reports/grt_placement.rpt
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt
gate_setup_margin 0

# The antenna repair and its routing come after the last timing repair, and in route-17 they took
# bank 0's clock gate enable from above +0.2 ns to +0.032 ns with wires at 1.2 times; the stage
# reports that figure too.
set_grt_wire_factor $grt_factor
puts "GRT after the antennas (wires x$grt_factor):"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $flow_dir/reports/grt_setup_ends_x$grt_factor.rpt
set_grt_wire_factor 1.0

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/grt_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/reports/grt_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/reports/grt_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/grt_hold_paths.rpt
report_design_area

save_stage 7_1_grt
