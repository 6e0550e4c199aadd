source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
# ECO_ROUND 2 (the default) is the second ECO round, from 9_5_eco2 to 9_6_eco2; ECO_ROUND 3 the
# third, from 9_9_eco3 to 9_10_eco3 (flow/eco2.tcl).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
switch -- $eco_round {
  2 { lassign {9_5_eco2 9_6_eco2 eco2} eco_in eco_out eco_tag }
  3 { lassign {9_9_eco3 9_10_eco3 eco3} eco_in eco_out eco_tag }
  default { utl::error FLW 124 "unknown ECO round $eco_round" }
}
load_stage $eco_in
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SECOND ECO ROUND, SCAN MODE
# The functional stage before this one made the macro tree's trunk faster, so shift paths from
# its registers into the register tree lose hold time in scan mode, where every register takes
# scan_clk. Their hold is repaired here on the scan-mode constraints, with the functional stage's
# margin, on every net but those of the functional paths with little setup slack. Nets without
# wires, those that the functional stage changed, keep their placement estimates; the test clock
# taps stay where the first round put them.
take_snapshot
detach_diodes
estimate_parasitics -placement
read_extracted ${eco_tag}_scan
report_worst_slack -max
report_worst_slack -min
report_tns
# The nets of functional paths with less than 0.5 ns of setup slack, as the functional stage listed
# them, take no delay cell here.
set file [open $flow_dir/reports/${eco_tag}_setup_critical_nets.txt]
set protected {}
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 122 "functional setup net $name not found"
  }
  $net setDoNotTouch 1
  lappend protected $net
}
close $file
puts "ECO$eco_round scan mode: [llength $protected] functional setup nets left alone"
repair_timing -hold -hold_margin 0.12 -max_utilization 75
foreach net $protected {
  $net setDoNotTouch 0
}
attach_diodes [expr {$eco_round >= 3}]
set changed 0
foreach net $protected {
  if {[pin_set $net] ne [dict get $::nets_before [$net getName]]} {
    puts "ECO$eco_round scan mode: [$net getName] changed although left alone"
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 123 "the scan-mode hold repair changed $changed functional setup nets"
}

legalize_changed $flow_dir/reports/${eco_tag}_scan_placement.rpt
global_connect
drop_touched_wires "scan hold"
puts "ECO$eco_round scan mode: [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"

report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage $eco_out
