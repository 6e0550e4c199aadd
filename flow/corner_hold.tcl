source flow/setup.tcl
if {[llength $::flow_corners] != 1} {
  utl::error FLW 155 "corner_hold: set CORNERS to one corner, not '$::flow_corners'"
}
load_stage $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# REPAIR AT ONE CORNER
# The repair after the tree runs with both corners loaded and leaves hold on the paths from and to
# the generated output clocks out, since that session reads it wrong (flow/cts_repair.tcl). Here
# each corner is timed alone and repaired, those paths included: at the slow corner setup and
# hold, at the fast corner hold. In a trial the output port's nibble counter read -0.09 ns of hold
# at the fast corner and -0.04 ns at the slow one after the two-corner repair, and the FIFO's read
# into the output data registers -2.57 ns of setup on global routes. The margins are those of the
# repair after the tree, with hold at 0.1 ns for the routes.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antennanp}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
if {$::flow_corners eq "slow"} {
  set_signal_wire_factor 1.5
  repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 70
  remove_rebuffer_chains
  set_signal_wire_factor 1.0
}
repair_timing -hold -hold_margin 0.1 -max_utilization 70
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/$::env(STAGE_OUT)_placement.rpt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $::env(STAGE_OUT)
