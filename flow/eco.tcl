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
# wires: the tree below each mux on its functional clock, the tree above it on sys_clk. A buffer
# beside the tapped net's driver takes the tap's wire off that net: in route-5 a bare tap on
# clknet_1_0_0_core_sys_clk loaded half the register tree. The scan-mode stage measures the result
# in scan mode and moves a tap again where it missed (flow/eco_scan.tcl).
estimate_parasitics -placement
read_extracted eco_clock
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match channel_clock_* [$inst getName]]} {
    dict set roots [$inst getName] $inst
  }
}
# LONG CLOCK NETS
# Clock pin slew in signoff-4 was 261 ps at the typical corner (limit 150) on leaf nets that reach
# registers far from their driver, for example the ADC clock leaf that drives two registers by its
# buffer and scan_lockup_1_2 with the ADC reset synchronizer 580 um north (363 ps at the slow
# corner). 0.2 ns at the slow corner is about 150 ps at the typical one. They are split on the
# extracted figures, before the taps change any net.
set split [split_long_clock_nets 0.2 250]
puts "ECO long clock nets: $split nets split"
lassign [branch_sinks [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet] $roots] free_registers
lassign [arrival_stats $free_registers arrival_max_rise] - free_mean
puts "ECO test clocks: [llength $free_registers] free-running registers at [format %.3f $free_mean] ns"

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
  set candidates [tap_candidates $mux]
  if {[llength $candidates] == 0} {
    utl::error FLW 106 "the test input of $name is not on a buffered tree net"
  }
  set best [best_tap $candidates $target]
  if {$best eq ""} {
    utl::error FLW 107 "no net above the test input of $name has room for a tap"
  }
  puts "ECO test clocks: $name, [llength $registers] registers [format %.3f $below_mux] ns below its input, test input wanted at [format %.3f $target] ns"
  lassign $best net arrival loads predicted
  set stages [tap_test_clock $mux $net eco_clock_tap]
  puts "ECO test clocks: $name test input on [$net getName], driven at [format %.3f $arrival] ns, $stages tap buffers, [format %.3f $predicted] ns expected"
}

drop_touched_wires "test clocks"

# TIMING BEFORE REPAIR
# Changed nets have no wires now and keep their placement estimates; every other net takes its
# extracted values. The diodes are off their nets from here to the end of the repair.
detach_diodes
estimate_parasitics -placement
read_extracted eco_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_before_electrical.rpt

# REPAIR
# Slew and capacitance first, in func mode and again without the test inputs' case analysis,
# since they switch in scan mode, and drivers that repair_design leaves over a limit on extracted
# wires sized up; then setup with a margin for the detours that placement estimates of the new
# nets leave out, then hold.
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
upsize_violators $flow_dir/reports/eco_upsize.rpt
# With both corners in one session, the divided output clock mixes them up to its divider: the
# slow corner took the fast corner's latency there (2.2 against about 5.2 ns at the nibble
# registers), so setup into the output clock read 3 ns worse than with one corner loaded. Paths
# from and to the output clock are left out of this repair only (this is no constraint of the
# design); the delay line above sets their timing, and sign-off times them one corner at a time.
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]
repair_timing -setup -setup_margin 0.2 -max_passes 10 -max_utilization 75
repair_timing -hold -hold_margin 0.1 -max_utilization 75
attach_diodes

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
