source flow/setup.tcl
source flow/electrical.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set estimate $::env(ESTIMATE)
set corners [join $::flow_corners _]
load_stage $stage
if {$stage ni {4_scan 5_place}} {
  set ::clock_tree_built 1
}
read_constraints $sdc_dir/$mode.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# WIRES
switch $estimate {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    if {!$guided} {
      utl::error FLW 150 "$stage keeps no global routes"
    }
    estimate_parasitics -global_routing
  }
  extraction {
    read_extracted timing_${stage}_$corners
  }
  default {
    utl::error FLW 151 "unknown estimate $estimate"
  }
}

# REPORTS
set name $flow_dir/reports/timing_${stage}_${mode}_$corners
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $name.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $name.hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3 > $name.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3 > $name.hold_paths.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
# last, since it takes the diodes off their nets for a moment
lassign [electrical_violations $name.electrical.rpt] violations board_pins
set line [format "TIMING %s %s %s (%s): setup %.3f ns (TNS %.3f ns), hold %.3f ns, %d slew, capacitance and fanout violations (%d more on pad board pins)" \
  $stage $mode $corners $estimate $setup $tns $hold $violations $board_pins]
puts $line
set out [open $name.summary w]
puts $out $line
close $out
