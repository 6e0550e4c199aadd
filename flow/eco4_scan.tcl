source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
source flow/eco4_lib.tcl
load_stage 9_13_eco4
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FOURTH ECO ROUND, SCAN MODE
# As in the earlier rounds (flow/eco2_scan.tcl): hold on the scan-mode constraints, on every net
# but those of the functional paths with little setup slack. New in this round: slew and
# capacitance are repaired here too, where the scan enable switches. In route-9 (signoff-7) two
# buf_1 of placement's repair that drive 8 scan flops' enables each over 1.2 mm of wire
# (fanout16244 and fanout16166) carried 303.7 and 303.0 fF against 300 in scan mode; the functional
# stages see their nets held constant by case analysis and never sized them.
take_snapshot
detach_diodes
# The nets that the functional stage changed have no wire and keep their placement estimates; every
# other net takes its extraction (flow/eco4_lib.tcl). The earlier rounds' scan-mode stages timed
# those nets with no wire at all.
read_extracted_with_estimates eco4_scan
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco4_scan_before_electrical.rpt
# The nets of functional paths with less than 0.5 ns of setup slack, as the functional stage listed
# them, are left alone.
set file [open $flow_dir/reports/eco4_setup_critical_nets.txt]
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
puts "ECO4 scan mode: [llength $protected] functional setup nets left alone"
repair_design -slew_margin 20 -cap_margin 20
upsize_violators $flow_dir/reports/eco4_scan_upsize.rpt
repair_timing -hold -hold_margin 0.12 -max_utilization 75 -skip_pin_swap
foreach net $protected {
  $net setDoNotTouch 0
}
attach_diodes 1
set changed 0
foreach net $protected {
  if {[pin_set $net] ne [dict get $::nets_before [$net getName]]} {
    puts "ECO4 scan mode: [$net getName] changed although left alone"
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 123 "the scan-mode repair changed $changed functional setup nets"
}

legalize_changed $flow_dir/reports/eco4_scan_placement.rpt
global_connect
drop_touched_wires "scan mode"
puts "ECO4 scan mode: [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco4_scan_electrical.rpt
report_design_area
save_stage 9_14_eco4
