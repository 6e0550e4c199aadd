source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ECO ON THE ROUTED DATABASE, FUNCTIONAL MODE
# The routed database is repaired on wires extracted as sign-off extracts them. Nets that this
# stage changes lose their wires and are estimated by placement from then on; the routing stage
# after it routes them again. Fill cells go first, so that new cells find room.
remove_fillers

take_snapshot

# OUTPUT PORT CLOCK
# The output port's falling-edge registers sit in two groups 1.8 mm apart: the data registers by
# the output pads at the south edge, and the nibble counter and acknowledge registers north of
# bank 7. The tree builder drove both groups from one leaf net 1.9 mm tall behind an inv_1 that
# drove 0.84 mm of wire, which gave 965 ps of clock slew at the typical corner and 1.2 ns at the
# slow one. The tree below the inverter is replaced: the inverter, now an inv_4, drives one
# buffer beside each group, each group's buffer is fed through a chain of buf_8 repeaters at most
# 1000 um apart, and a chain that would cross the macro column runs along the column's east edge.
# A buf_8 stage costs about 0.2 ns at the slow corner and 1000 um of wire about 0.08 ns, so the
# repeaters stand far apart. Every group gets the same number of stages.
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set dly [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set column_east 0
set column_bottom ""
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    set bottom [[$inst getBBox] yMin]
    set column_bottom [expr {$column_bottom eq "" ? $bottom : min($column_bottom, $bottom)}]
  }
}
set corridor [expr {$column_east + 15 * $dbu}]
set repeat [expr {1000 * $dbu}]

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register clock pins and tree buffers below a net, through buffers only.
proc buffered_sinks {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [output_net_of $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Points every $repeat along a path of corner points, walked back from its last point, where the
# loads are. A point within 50 um of the driver at its first point adds nothing.
proc repeater_points {path} {
  lassign [lindex $path end] gx gy
  lassign [lindex $path 0] ix iy
  set points [list [list $gx $gy]]
  set carry 0
  for {set k [expr {[llength $path] - 1}]} {$k > 0} {incr k -1} {
    lassign [lindex $path $k] x1 y1
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$::repeat - $carry}]
    while {$position < $length} {
      set f [expr {double($position) / $length}]
      lappend points [list [expr {int($x1 + ($x0 - $x1) * $f)}] [expr {int($y1 + ($y0 - $y1) * $f)}]]
      incr position $::repeat
    }
    set carry [expr {$length - ($position - $::repeat)}]
  }
  lassign [lindex $points end] px py
  if {[llength $points] > 1 && abs($px - $ix) + abs($py - $iy) < 50 * $::dbu} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

set out_mux [$block findInst u_core.u_clocks_resets.u_out_clk_mux.u_mux]
if {$out_mux eq "NULL"} {
  utl::error FLW 100 "output clock mux not found"
}
set inverters {}
set nets [list [output_net_of $out_mux]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      lappend inverters $inst
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      lappend nets [output_net_of $inst]
    }
  }
}
if {[llength $inverters] == 0} {
  utl::error FLW 101 "no inverter below the output clock mux"
}
set chain_index 0
set chains {}
foreach inverter $inverters {
  set inverted [output_net_of $inverter]
  lassign [buffered_sinks $inverted] sinks buffers
  # Antenna diodes on the old tree's nets go with them.
  set registers {}
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $sink
    } else {
      utl::error FLW 102 "[$inst getName] below the inverted output clock is no register"
    }
  }
  set sinks $registers
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set net [output_net_of $buffer]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  lassign [$inverter getLocation] ix iy
  set source $inverted
  # Groups: each register joins the first group whose first member lies within 300 um.
  set groups {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [[[lindex [lindex $groups $g] 0] getInst] getLocation] gx gy
      if {abs($gx - $sx) + abs($gy - $sy) < 300 * $dbu} {
        lset groups $g [concat [lindex $groups $g] [list $sink]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    if {[llength $group] > 8} {
      utl::error FLW 103 "an output clock group has [llength $group] registers, over the fanout of 8"
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sx sy
      incr sum_x $sx
      incr sum_y $sy
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]
    # The path from the inverter to the group, along the column's east edge where it would
    # cross the column.
    set path [list [list $ix $iy]]
    set low [expr {min($iy, $gy)}]
    set high [expr {max($iy, $gy)}]
    if {($ix < $column_east || $gx < $column_east) && $high > $column_bottom && $low < $column_top
        && abs($gy - $iy) > 150 * $dbu} {
      lappend path [list $corridor $iy] [list $corridor $gy]
    }
    lappend path [list $gx $gy]
    set points [repeater_points $path]
    set loads $group
    foreach point $points {
      set buffer [new_clock_buffer eco_out_clock_[incr chain_index] $buf8 $source $loads {*}$point]
      set loads [list [$buffer findITerm A]]
    }
    lappend chains [list [lindex $loads 0] [llength $points]]
    puts "ECO output clock: [llength $group] registers at ([expr {$gx / $dbu}], [expr {$gy / $dbu}]) behind [llength $points] buffers"
  }
  # Shorter chains get buffers at the inverter up to the longest one's count.
  set stages [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
  foreach chain $chains {
    lassign $chain top count
    for {} {$count < $stages} {incr count} {
      set buffer [new_clock_buffer eco_out_clock_[incr chain_index] $buf8 $source [list $top] $ix $iy]
      set top [$buffer findITerm A]
    }
  }
}

# The old tree's 4.4 ns below the inverter gave the paths from the FIFO to the nibble registers
# their time. Three delay cells on the mux's functional input keep about 2 ns of that at the slow
# corner in func and MBIST mode, and leave scan mode's path through the test input short. The
# strobe leaves through the same mux, so the output port's data and strobe keep their relation.
set load [$out_mux findITerm A0]
set functional [$load getNet]
lassign [$out_mux getLocation] mx my
foreach index {1 2 3} {
  set delay [new_clock_buffer eco_out_clock_delay_$index $dly $functional [list $load] $mx $my]
  set load [$delay findITerm A]
}

drop_touched_wires "output clock"

# TEST CLOCK TAPS
# In scan mode the ADC, SPI and output port registers take scan_clk through their test clock
# muxes, whose test inputs the tree builder hung on leaves of the register tree, 3.9 to 4.6 ns
# down at the slow corner. With the trees below the muxes, those registers came 1.6 ns (SPI) to
# 4.4 ns (output port) after the free-running registers: MISO, launched on the falling edge,
# missed its scan-mode output budget by 1.24 ns, and the port skew in scan mode was 4.44 ns. Each
# test input moves up the register tree to the net whose driver's arrival brings the mux's
# registers nearest the free-running mean. Both are measured in functional mode on extracted
# wires: the tree below each mux on its functional clock, the tree above it on sys_clk.
estimate_parasitics -placement
read_extracted eco_clock
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match channel_clock_* [$inst getName]]} {
    dict set roots [$inst getName] $inst
  }
}
lassign [branch_sinks [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet] $roots] free_registers
lassign [arrival_stats $free_registers arrival_max_rise] - free_mean
puts "ECO test clocks: [llength $free_registers] free-running registers at [format %.3f $free_mean] ns"

# Register clock pins below a net through buffers, delay cells and inverters, each with the number of
# inverters on its way modulo 2.
proc registers_below {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [list [output_net_of $inst] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend nets [list [output_net_of $inst] [expr {1 - $inverted}]]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $inverted]
      }
    }
  }
  return $found
}

# A tree buffer left with no load goes, and so does the one above it if that is then unloaded too.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } else {
        return
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    puts "ECO test clocks: [$driver getName] has no load left and is removed"
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

foreach mux [$block getInsts] {
  if {![string match u_core.u_clocks_resets.u_*_clk_mux.u_mux [$mux getName]]} {
    continue
  }
  set name [$mux getName]
  set registers [registers_below [output_net_of $mux]]
  if {[llength $registers] == 0} {
    utl::error FLW 105 "no register below $name"
  }
  set rise [get_property [get_pins $name/A0] arrival_max_rise]
  set fall [get_property [get_pins $name/A0] arrival_max_fall]
  set total 0.0
  foreach register $registers {
    lassign $register pin inverted
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise] - ($inverted ? $fall : $rise)}]
  }
  set below_mux [expr {$total / [llength $registers]}]
  set target [expr {$free_mean - $below_mux}]
  set test_pin [$mux findITerm A1]
  set candidates {}
  set net [$test_pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    lappend candidates [list $net $arrival [expr {[llength [$net getITerms]] - 1}]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 106 "the test input of $name is not on a buffered tree net"
  }
  lassign [lindex $candidates 0] best best_arrival
  puts "ECO test clocks: $name, [llength $registers] registers [format %.3f $below_mux] ns below its input, test input driven at [format %.3f $best_arrival] ns for a target of [format %.3f $target] ns"
  foreach candidate [lrange $candidates 1 end] {
    lassign $candidate net arrival loads
    if {$loads < 8 && abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne [$test_pin getNet]} {
    set old [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $best
    remove_unloaded_buffers $old
    # Repeaters on the way from the new driver, as on the output clock.
    lassign [[[driver_of_net $best] getInst] getLocation] dx dy
    lassign [$mux getLocation] mx my
    set load $test_pin
    set points [repeater_points [list [list $dx $dy] [list $dx $my] [list $mx $my]]]
    if {abs($dx - $mx) + abs($dy - $my) <= $repeat} {
      set points {}
    }
    foreach point $points {
      set buffer [new_clock_buffer eco_test_clock_[incr chain_index] $buf8 $best [list $load] {*}$point]
      set load [$buffer findITerm A]
    }
    puts "ECO test clocks: $name test input moved to [$best getName], driven at [format %.3f $best_arrival] ns, [llength $points] repeaters"
  }
}
drop_touched_wires "test clocks"

# TIMING BEFORE REPAIR
# Changed nets have no wires now and keep their placement estimates; every other net takes its
# extracted values.
estimate_parasitics -placement
read_extracted eco_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_before_electrical.rpt

# REPAIR
# Slew and capacitance first, in func mode and again without the test inputs' case analysis,
# since they switch in scan mode; then setup with a margin for the detours that placement
# estimates of the new nets leave out, then hold.
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
# With both corners in one session, the divided output clock mixes them up to its divider: the
# slow corner took the fast corner's latency there (2.2 against about 5.2 ns at the nibble
# registers), so setup into the output clock read 3 ns worse than with one corner loaded. Paths
# from and to the output clock are left out of this repair only (this is no constraint of the
# design); the delay line above sets their timing, and sign-off times them one corner at a time.
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]
repair_timing -setup -setup_margin 0.2 -max_passes 10 -max_utilization 75
repair_timing -hold -hold_margin 0.1 -max_utilization 75

# LEGALIZATION
legalize_changed $flow_dir/reports/eco_placement.rpt
global_connect
drop_touched_wires repair
set added [expr {[llength [$block getInsts]] - [dict size $::before]}]
puts "ECO [llength [touched_nets]] nets changed, $added cells added"

# REPORTS
# Placement estimates on changed nets, extracted values on the rest.
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_electrical.rpt
report_design_area

save_stage 9_1_eco
