source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
# ECO_ROUND 2 (the default) is the second ECO round, from 9_4_eco to 9_5_eco2; ECO_ROUND 3 the
# third, from 9_8_eco2 to 9_9_eco3, with the additions marked for it below.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
switch -- $eco_round {
  2 { lassign {9_4_eco 9_5_eco2 eco2} eco_in eco_out eco_tag }
  3 { lassign {9_8_eco2 9_9_eco3 eco3} eco_in eco_out eco_tag }
  default { utl::error FLW 124 "unknown ECO round $eco_round" }
}
load_stage $eco_in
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
# THIRD ROUND: WIRES ESTIMATED WITH THEIR DETOURS
# In route-8 the second round's misses were on nets that it had changed and estimated from
# placement, and whose routes came out longer than their bounding boxes (place8806's net 3.0 mm
# for a 1.5 mm box, two-pin nets of u_stack 1.45 to 1.8 times theirs). Over the 6 two-pin nets of
# 200 um or more that round 2 buffered, the routed length was 1.38 times the bounding box on
# average (1.13 over the 802 such nets of u_stack). In the third round, the nets that the round
# changes are estimated with 1.3 times the per-length values; every other net keeps its extracted
# values.
if {$eco_round >= 3} {
  set detour 1.3
  dict for {corner scale} $::corner_scale {
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$::wire_resistance * $detour}] \
        -capacitance [expr {$capacitance * $scale * $detour}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -corner $corner -clock -layers {Metal2 Metal3 Metal4 Metal5}
  }
  puts "ECO$eco_round estimated nets: per-length wire values times $detour"
}
remove_fillers
take_snapshot
detach_diodes
if {$eco_round >= 3} {
  drop_stale_diodes 20
}
estimate_parasitics -placement
read_extracted ${eco_tag}_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/${eco_tag}_before_electrical.rpt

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
    puts "ECO$eco_round clock drivers: [$inst getName] on [$net getName], [format %.3f $own] ns at its output, [format %.3f $worst] ns at a sink"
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
puts "ECO$eco_round clock drivers: [llength $upsized] buf_8 made buf_16"
# A resized driver leaves the estimator's state inconsistent for the repair (EST-0104), so the wires
# are extracted once more, the resized drivers' nets with them.
estimate_parasitics -placement
read_extracted ${eco_tag}_clock

# THIRD ROUND: CLOCK PINS AND EARLY CHANNEL BRANCHES
# Clock nets changed here lose their wires at once and are estimated from placement, since a wire
# still names the pins that it reached; eco_route.tcl routes them anew.
proc drop_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
proc slow_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
if {$eco_round >= 3} {
  # A register clock pin with over 0.18 ns of slew at the slow corner (about 145 ps at the typical
  # one, where the limit is 150) on a net that also drives leaf buffers gets a buf_4 of its own
  # beside it, so that it sits one buffer down like the registers on the leaves. In route-8,
  # fifo_q[4][60] of the output port hung on a tree net with six leaf buffers 500 um across
  # (0.230 ns at the slow corner, 184.5 ps at the typical one), and the five leaves nearest to it
  # had 8 loads each.
  set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
  set moved_nets {}
  set slow_pins {}
  set pin_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_buf_} [$master getName]]} {
        incr leaves
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![regexp {gcp_} [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$leaves == 0} {
      continue
    }
    foreach iterm $registers {
      set name "[[$iterm getInst] getName]/CLK"
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.18} {
        continue
      }
      lappend slow_pins [list $iterm $net $name $slew]
    }
  }
  # The changes follow the measurement: timing is not read again until the wires are estimated.
  foreach entry $slow_pins {
    lassign $entry iterm net name slew
    lassign [[$iterm getInst] getLocation] x y
    incr pin_buffers
    set buffer [new_clock_buffer eco3_pin_buffer_$pin_buffers $buf4 $net [list $iterm] $x $y]
    lappend moved_nets $net [[$buffer findITerm X] getNet]
    puts "ECO$eco_round clock pins: $name, [format %.3f $slew] ns on [$net getName], given buf_4 eco3_pin_buffer_$pin_buffers"
  }
  drop_wires $moved_nets
  if {$pin_buffers > 0} {
    estimate_parasitics -placement
    read_extracted ${eco_tag}_pins
  }

  # The scan-mode port skew counts each register's clock arrival from the mean of all. In route-8
  # the registers of the two channel branches below steer's clock gate (channel_clock_10 and 11:
  # in_flight_q, in_data_q) came 1.27 ns before the mean at the slow corner (the limit is 1.2), since
  # they hang on the first level of steer's gated tree. Each channel mouth buffer whose earliest
  # register clock lies over 1.0 ns before the mean of the system clock's registers gets buf_4 cells
  # after it, one at a time, until it lies within 1.0 ns (three at most). The mean is taken over the
  # system clock's registers in functional mode, since every register of the scan-mode count is on
  # that tree but for a few on the ADC and SPI clocks.
  set sys_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *u_icg/CLK [get_full_name $pin]]} {
      continue
    }
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] sys_clk] >= 0} {
      lappend sys_pins $pin
    }
  }
  set delay_count 0
  for {set step 1} {$step <= 4} {incr step} {
    set sum 0.0
    foreach pin $sys_pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $sys_pins]}]
    set inserted 0
    foreach mouth [$block getInsts] {
      if {![string match channel_clock_* [$mouth getName]] || ![regexp {^sg13g2_buf_} [[$mouth getMaster] getName]]} {
        continue
      }
      set earliest ""
      foreach entry [registers_below [output_net_of $mouth]] {
        set arrival [slow_arrival [lindex $entry 0]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$earliest eq "" || $earliest >= $mean - 1.0} {
        continue
      }
      if {$step == 4} {
        puts "ECO$eco_round channel branches: [$mouth getName] still [format %.3f [expr {$mean - $earliest}]] ns before the mean after three delay buffers"
        continue
      }
      # the last buffer of the chain at the mouth drives the branch
      set driver $mouth
      while {[info exists ::chain_next([$driver getName])]} {
        set driver $::chain_next([$driver getName])
      }
      set branch [output_net_of $driver]
      lassign [$driver getLocation] x y
      incr delay_count
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$branch getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco3_branch_delay_${delay_count}_ -net_name eco3_branch_delay_net_${delay_count}_
      # insert_buffer appends a number of its own to the name
      set new "NULL"
      foreach inst [$block getInsts] {
        if {[string match eco3_branch_delay_${delay_count}_* [$inst getName]]} {
          set new $inst
        }
      }
      if {$new eq "NULL"} {
        utl::error FLW 126 "delay buffer $delay_count not found after insertion"
      }
      set ::chain_next([$driver getName]) $new
      [[$new findITerm A] getNet] setSigType CLOCK
      [[$new findITerm X] getNet] setSigType CLOCK
      drop_wires [list [[$new findITerm A] getNet] [[$new findITerm X] getNet]]
      puts "ECO$eco_round channel branches: step $step, [$mouth getName] earliest register [format %.3f [expr {$mean - $earliest}]] ns before the mean ([format %.3f $mean] ns), buf_4 [$new getName] added"
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
    read_extracted ${eco_tag}_branch_$step
  }
}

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
# The third round keeps 20% of slew and capacitance and 0.3 ns of setup in hand for the routes of
# the nets that it changes (the second round's 10% and 0.2 ns were not enough on route-8).
lassign [expr {$eco_round >= 3 ? {20 0.3} : {10 0.2}}] electrical_margin setup_margin
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
upsize_violators $flow_dir/reports/${eco_tag}_upsize.rpt
buffer_violators $flow_dir/reports/${eco_tag}_buffer.rpt ${eco_tag}_split
repair_timing -setup -setup_margin $setup_margin -max_passes 10 -max_utilization 75
repair_timing -hold -hold_margin 0.12 -max_utilization 75
attach_diodes [expr {$eco_round >= 3}]

# LEGALIZATION
legalize_changed $flow_dir/reports/${eco_tag}_placement.rpt $neighbours
foreach entry $upsized {
  set inst [lindex $entry 0]
  lassign [lrange [dict get $::before [$inst getName]] 1 2] x0 y0
  lassign [$inst getLocation] x1 y1
  puts "ECO$eco_round clock drivers: [$inst getName] moved [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]] um"
}
global_connect
drop_touched_wires repair $clock_nets
set added [expr {[llength [$block getInsts]] - [dict size $::before]}]
puts "ECO$eco_round [llength [touched_nets]] nets changed, $added cells added"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/${eco_tag}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/${eco_tag}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/${eco_tag}_electrical.rpt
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
set file [open $flow_dir/reports/${eco_tag}_setup_critical_nets.txt w]
puts $file [join [dict keys $critical] "\n"]
close $file
puts "ECO$eco_round [dict size $critical] nets on functional paths with less than 0.5 ns of setup slack"

save_stage $eco_out
