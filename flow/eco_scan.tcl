source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
load_stage 9_1_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE, SCAN MODE
# In scan mode every register takes scan_clk, so the paths between the functional clock domains
# are timed with the tree's skew between them, and the SPI registers now take scan_clk higher up
# the tree. Their hold is repaired here on the scan mode constraints. Nets without wires, those that
# the functional ECO changed, keep their placement estimates.
take_snapshot
estimate_parasitics -placement
read_extracted eco_scan
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_ports spi_miso] -format full_clock_expanded -fields {cap slew} -digits 3

# TEST CLOCK TAPS, MEASURED IN SCAN MODE
# The functional stage chose each test clock tap from functional-mode figures, and in route-5 the
# output port's registers still came 2 ns after the free-running mean in scan mode, because the
# tree below its mux read 1.3 ns in functional mode and about 2.1 ns in scan mode. Here each mux's
# registers are measured against the free-running registers in scan mode, each pin at the mean of
# its rising and falling arrivals within half a period, and a tap that misses by more than the
# next candidate would, by over 0.2 ns, moves to that candidate.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::dbu $dbu
set ::repeat [expr {1000 * $dbu}]
set half [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
proc scan_arrival {pin half} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  return [expr {(fmod($rise, $half) + fmod($fall, $half)) / 2.0}]
}
proc mean_arrival {pins half} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [scan_arrival $pin $half]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc tap_errors {half} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match channel_clock_* [$inst getName]]} {
      dict set roots [$inst getName] $inst
    }
  }
  lassign [branch_sinks [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet] $roots] free
  set free_mean [mean_arrival $free $half]
  set errors [dict create]
  foreach mux [$block getInsts] {
    if {[string match u_core.u_clocks_resets.u_*_clk_mux.u_mux [$mux getName]]} {
      set pins [lmap register [registers_below [output_net_of $mux]] {lindex $register 0}]
      dict set errors [$mux getName] [expr {[mean_arrival $pins $half] - $free_mean}]
    }
  }
  puts "ECO scan taps: [llength $free] free-running registers at [format %.3f $free_mean] ns"
  return $errors
}
# The figures here take the taps' new nets from placement estimates, which gave a buf_8 stage with
# 1 mm of wire about 0.1 ns (route-6), where routed and extracted it took 0.22 to 0.42 ns (route-5).
# Each error is therefore restated with the tap's stages at ::tap_stage_delay, the figure that the
# choice of a tap uses, before a better tap is looked for.
# The candidates lie up the tree from the present source, so a tap can move earlier and not later:
# registers that come early stay where they are.
set errors [tap_errors $half]
set moved 0
dict for {name error} $errors {
  set mux [$block findInst $name]
  set now [expr {fmod([get_property [get_pins $name/A1] arrival_max_rise], $half)}]
  set source [lindex [tap_candidates $mux] 0]
  set source_arrival [expr {fmod([lindex $source 1], $half)}]
  set stages 0
  set net [[$mux findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![string match eco_*clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    incr stages
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set routed_error [expr {$error + $stages * $::tap_stage_delay - ($now - $source_arrival)}]
  set target [expr {$source_arrival + $stages * $::tap_stage_delay - $routed_error}]
  set best [best_tap [tap_candidates $mux] $target]
  puts "ECO scan taps: $name registers [format %+.3f $error] ns from the mean with estimated taps, [format %+.3f $routed_error] ns with $stages tap stages at [format %.2f $::tap_stage_delay] ns, test input wanted at [format %.3f $target] ns"
  if {$best eq ""} {
    continue
  }
  lassign $best net arrival loads predicted
  if {$net ne [lindex $source 0] && abs($predicted - $target) < abs($routed_error) - 0.2} {
    set stages [tap_test_clock $mux $net eco_scan_clock_tap]
    puts "ECO scan taps: $name test input on [$net getName], driven at [format %.3f $arrival] ns, $stages tap buffers, [format %.3f $predicted] ns expected"
    incr moved
  }
}
if {$moved > 0} {
  drop_touched_wires "scan taps"
  estimate_parasitics -placement
  read_extracted eco_scan_taps
  dict for {name error} [tap_errors $half] {
    puts "ECO scan taps: $name registers now [format %+.3f $error] ns from the mean"
  }
  report_checks -path_delay max -to [get_ports spi_miso] -format full_clock_expanded -fields {cap slew} -digits 3
}
repair_timing -hold -hold_margin 0.1 -max_utilization 75

legalize_changed $flow_dir/reports/eco_scan_placement.rpt
global_connect
drop_touched_wires "scan hold"
puts "ECO scan mode: [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"

report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 9_2_eco
