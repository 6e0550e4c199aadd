source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
load_stage 9_4_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SECOND ECO ROUND ON THE ROUTED DATABASE, FUNCTIONAL MODE
# The first round repaired against placement estimates of the clock nets that it changed, among
# them the three trunk nets of the macro and clock gate tree (1.3, 0.3 and 1.6 mm) that took test
# clock taps. Routed, those nets came back to their old delays, and the macro tree's registers and
# SRAM clock pins came 0.4 ns (fast corner) to 0.86 ns (slow corner) later than the repair had
# assumed (route-7: wmem's A_BIST_CLK 2.46 ns estimated, 3.32 ns extracted at the slow corner).
# That gave sign-off's setup miss into steer, the hold misses at wmem's BIST pins, the removal miss
# at mbist_ctrl and most of the scan-mode port skew. This round starts from the routed and
# extracted database, where this session's timing equals sign-off's (route-7: -0.811 ns setup,
# -0.238 ns hold at the fast corner, both as sign-off), changes no clock net's wires, and repairs
# data nets only.
# Paths from and to the output clock are left out of this stage's timing only, for the reason given
# in the first round (flow/eco.tcl): with both corners loaded, the divided clock mixes them.
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]
remove_fillers
take_snapshot
detach_diodes
estimate_parasitics -placement
read_extracted eco2_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco2_before_electrical.rpt

# CLOCK DRIVERS
# A buf_8 of the tree whose output, or any of whose registers and clock gates, has a slew over
# 0.2 ns at the slow corner (about 150 ps at the typical one) on the extracted wires becomes a
# buf_16. In route-7 these were the macro tree's trunk (cts_wire_5 drove 484 fF with 0.63 ns of
# delay and 0.36 ns of slew; clkbuf_0_core_sys_clk drove 349 fF to nine clock gates with up to
# 0.52 ns of slew at them), and leaf nets such as the output port FIFO's, whose far register saw
# 0.31 ns (228 ps at the typical corner against the limit of 150). The net keeps its wire and its
# stored global route, so that it is routed as before, and its extracted values stay in this
# session.
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
set upsized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of_net $net]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $buf8} {
    continue
  }
  set inst [$driver getInst]
  set out [get_pins "[$inst getName]/X"]
  set own [expr {max([get_property $out slew_max_rise], [get_property $out slew_max_fall])}]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$own > 0.2 || $worst > 0.2} {
    lappend upsized [list $inst $net]
    puts "ECO2 clock drivers: [$inst getName] on [$net getName], [format %.3f $own] ns at its output, [format %.3f $worst] ns at a sink"
  }
}
# A buf_16 is wider than a buf_8. In a trial the legalizer moved the resized buffers by up to 50 um
# away from their kept wires, with only new and resized cells free to move, and the next session's
# extraction, on wires that no longer reach the pins, read hold misses that the routed database did
# not have. The cells within 10 um of a resized buffer are free to move as well, so that the
# legalizer can make room beside it. (Held in place, a buffer at a fence's edge broke the fence.)
set neighbours {}
foreach entry $upsized {
  set inst [lindex $entry 0]
  $inst swapMaster $buf16
  set box [$inst getBBox]
  set margin [expr {10 * $dbu}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"
        && [$other_box xMax] > [$box xMin] - $margin && [$other_box xMin] < [$box xMax] + $margin
        && [$other_box yMax] > [$box yMin] - $margin && [$other_box yMin] < [$box yMax] + $margin} {
      lappend neighbours $other
    }
  }
}
set clock_nets [lmap entry $upsized {lindex $entry 1}]
puts "ECO2 clock drivers: [llength $upsized] buf_8 made buf_16"
# A resized driver leaves the estimator's state inconsistent for the repair (EST-0104), so the wires
# are extracted once more, the resized drivers' nets with them.
estimate_parasitics -placement
read_extracted eco2_clock

report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# As in the first round: the diodes leave their nets for the repair, slew and capacitance with and
# without the test inputs' case analysis, drivers still over a limit sized up, and then, new here,
# a buffer beside each driver that has no larger size (route-7: o21ai_1 and nor3_2 cells in
# u_stack driving up to 3.4 ns of slew). Setup keeps a margin of 0.2 ns for the routes of the
# changed nets; hold keeps 0.12 ns, since this session has no typical corner and the SRAMs' hold
# time there (0.45 ns) lies above the fast corner's (0.29 ns). The diodes are off their nets from
# before the extraction to the end of the repair.
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
upsize_violators $flow_dir/reports/eco2_upsize.rpt
buffer_violators $flow_dir/reports/eco2_buffer.rpt
repair_timing -setup -setup_margin 0.2 -max_passes 10 -max_utilization 75
repair_timing -hold -hold_margin 0.12 -max_utilization 75
attach_diodes

# LEGALIZATION
legalize_changed $flow_dir/reports/eco2_placement.rpt $neighbours
foreach entry $upsized {
  set inst [lindex $entry 0]
  lassign [lrange [dict get $::before [$inst getName]] 1 2] x0 y0
  lassign [$inst getLocation] x1 y1
  puts "ECO2 clock drivers: [$inst getName] moved [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]] um"
}
global_connect
drop_touched_wires repair $clock_nets
set added [expr {[llength [$block getInsts]] - [dict size $::before]}]
puts "ECO2 [llength [touched_nets]] nets changed, $added cells added"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco2_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco2_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco2_electrical.rpt
report_design_area

# FUNCTIONAL SETUP PATHS FOR THE SCAN-MODE STAGE
# The scan-mode stage repairs hold with scan mode's constraints, where the functional setup paths
# have 40 ns: in a trial it put a 0.9 ns delay cell on rx_clear's output, which fed steer's paths
# with 0.13 ns of setup slack, and the routed database missed setup by 0.81 ns there. The nets of
# every functional path with less than 0.5 ns of setup slack at the slow corner are listed for it,
# and it leaves them alone.
set block [ord::get_db_block]
set critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set critical [[$iterm getNet] getName] 1
    }
  }
}
set file [open $flow_dir/reports/eco2_setup_critical_nets.txt w]
puts $file [join [dict keys $critical] "\n"]
close $file
puts "ECO2 [dict size $critical] nets on functional paths with less than 0.5 ns of setup slack"

save_stage 9_5_eco2
