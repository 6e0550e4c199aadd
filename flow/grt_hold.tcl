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
# routed incrementally, overflow allowed; after the antenna repair every net is routed again, and
# overflow left then stops the stage unless GRT_ALLOW_CONGESTION=1 (as in flow/grt.tcl): with no
# spare Metal3 the incremental routing of the hold buffers' antennas stopped on GRT-0116 in
# route-25mfa. The margin is twice the target, for the detailed routes.
set_false_path -hold -from [get_clocks {out_clk out_stb}]
set_false_path -hold -to [get_clocks {out_clk out_stb}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set fences [lift_fences]
# The SRAMs' input pins take 0.1 ns more: route-16's extraction read hold on wmem's data pins
# 0.11 to 0.13 ns below its global routes (A_DIN[47]: +0.101 ns on global routes, -0.023 ns
# extracted), where the other endpoints' gap was 0.12 ns at most (route-14). The extra hold
# uncertainty on the macros' clock pins holds only in this session, for the repair. The repair
# keeps 0.3 ns of setup: without it, route-16a's hold step put three delay cells (2 ns) on steer's
# clock gate enable for mbist_ctrl's all_idle_q, whose path shares its first four cells, and took
# that enable from +0.81 ns to +0.158 ns.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_uncertainty -hold [expr {0.05 + 0.1}] $macro_clock_pins
# The clock gates' enables keep 0.3 ns more setup here too (flow/setup.tcl).
gate_setup_margin 0.3
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -max_utilization 70
gate_setup_margin 0
unset_clock_uncertainty -hold $macro_clock_pins
source flow/grt_layers.tcl
global_route -start_incremental
restore_fences $fences
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_hold.rpt
# ANTENNAS OF THE HOLD BUFFERS' NETS
# Global routing's antenna repair left no net over the rule, and the hold step's buffers and their
# routing then made 48 on the global routes (route-17c, on route-17's 7_1_grt). The same repair
# runs again here, as in global routing. It gains little after detailed routing: 81 nets over the
# rule in route-17c against 95 in route-17, which took three antenna rounds (43 minutes). Its own
# routing allows congestion, as in global routing; the overflow check below decides.
set fences [lift_fences]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
set last_report $flow_dir/reports/congestion_hold_antennas.rpt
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
if {$overflow_edges > 0 && !([info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION))} {
  utl::error FLW 158 "the hold step's global routing left $overflow_edges congested edges ($last_report)"
}
restore_fences $fences
puts "FENCES [release_outside_fences] cells reaching past their fence left their group"
check_placement -verbose -report_file_name $flow_dir/reports/grt_hold_placement.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 7_grt
