source flow/setup.tcl
source flow/electrical.tcl
source flow/eco_lib.tcl
load_stage 9_1_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO IN SCAN MODE
# In scan mode every register takes scan_clk, so the paths between the functional clock domains
# are timed with the tree's skew between them, and the scan enable switches. Hold, slew and
# capacitance are repaired here, on every net but those of the functional paths with little setup
# slack. Nets that the functional stage changed have no wire and take their placement estimates,
# every other net its extraction (flow/eco_lib.tcl).
set func_changes [changes_made_in func]
if {$func_changes == 0} {
  read_extracted eco_scan
} else {
  read_extracted_with_estimates eco_scan
}
report_worst_slack -max
report_worst_slack -min
report_tns
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
lassign [electrical_violations $flow_dir/reports/eco_scan_before_electrical.rpt] electrical
puts [format "ECO scan mode: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $func_changes == 0} {
  puts "ECO: nothing to repair in scan mode"
  write_changes $flow_dir/reports/eco_scan_changes.txt 0
  save_stage 9_2_eco
  exit
}

# REPAIR
if {$func_changes == 0} {
  remove_fillers
}
take_snapshot
detach_diodes
read_extracted_with_estimates eco_scan_repair
set file [open $flow_dir/reports/eco_setup_critical_nets.txt]
set protected {}
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 122 "functional setup net $name not found"
  }
  $net setDoNotTouch 1
  lappend protected $net
}
close $file
puts "ECO scan mode: [llength $protected] functional setup nets left alone"
repair_design -slew_margin 20 -cap_margin 20
upsize_violators $flow_dir/reports/eco_scan_upsize.rpt
repair_timing -hold -hold_margin 0.12 -max_utilization 75 -skip_pin_swap
foreach net $protected {
  $net setDoNotTouch 0
}
attach_diodes 1
set changed 0
foreach net $protected {
  if {[pin_set $net] ne [dict get $::nets_before [$net getName]]} {
    puts "ECO scan mode: [$net getName] changed although left alone"
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 123 "the scan-mode repair changed $changed functional setup nets"
}

legalize_changed $flow_dir/reports/eco_scan_placement.rpt
global_connect
set touched [touched_nets]
drop_touched_wires "scan mode"
puts "ECO scan mode: [llength $touched] nets changed, [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"
write_changes $flow_dir/reports/eco_scan_changes.txt [llength $touched]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_scan_electrical.rpt
report_design_area
save_stage 9_2_eco
