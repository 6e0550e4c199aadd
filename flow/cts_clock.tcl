source flow/setup.tcl
source flow/clock_lib.tcl
load_stage 6_2_skew
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::repeat [expr {1000 * $dbu}]
set start_time [clock seconds]

refresh_estimates
report_slacks "CLOCK before"
report_clock_pin_slew "CLOCK before"

# OUTPUT PORT CLOCK
# The output port's falling-edge registers sit in two groups 1.8 mm apart: the data registers by
# the output pads at the south edge, and the nibble counter and acknowledge registers north of
# bank 7. The tree builder gives the inverter ahead of them a small tree whose leaves mix both
# groups. The tree below the inverter is replaced: the inverter, now an inv_4, drives one buf_8
# beside each group through a chain of buf_8 repeaters at most 1000 um apart, and a chain that
# would cross the macro column runs along the column's east edge. Every group gets the same number
# of stages.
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
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]

set out_mux [$block findInst u_core.u_clocks_resets.u_out_clk_mux.u_mux]
if {$out_mux eq "NULL"} {
  utl::error FLW 70 "output clock mux not found"
}
set out_registers [lmap register [registers_below [output_net_of $out_mux]] {lindex $register 0}]
lassign [arrival_stats $out_registers arrival_max_rise] - out_mean_before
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
    } elseif {[regexp {^sg13g2_buf_} $master] && [output_net_of $inst] ne "NULL"} {
      lappend nets [output_net_of $inst]
    }
  }
}
if {[llength $inverters] == 0} {
  utl::error FLW 71 "no inverter below the output clock mux"
}
set chain_index 0
foreach inverter $inverters {
  set inverted [output_net_of $inverter]
  lassign [buffered_sinks $inverted] sinks buffers
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isSequential]} {
      utl::error FLW 72 "[pin_name $sink] below the inverted output clock is no register"
    }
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
  # Groups: each register joins the first group whose first member lies within 300 um.
  set groups {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [[[lindex $groups $g 0] getInst] getLocation] gx gy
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
  set chains {}
  foreach group $groups {
    if {[llength $group] > 8} {
      utl::error FLW 73 "an output clock group has [llength $group] registers, over the fanout of 8"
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
      set buffer [new_clock_buffer out_clock_[incr chain_index] $buf8 $inverted $loads {*}$point]
      set loads [list [$buffer findITerm A]]
    }
    lappend chains [list [lindex $loads 0] [llength $points]]
    puts "OUTPUT CLOCK [llength $group] registers at ([expr {$gx / $dbu}], [expr {$gy / $dbu}]) behind [llength $points] buffers"
  }
  # Shorter chains get buffers at the inverter up to the longest one's count.
  set stages [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
  foreach chain $chains {
    lassign $chain top count
    for {} {$count < $stages} {incr count} {
      set buffer [new_clock_buffer out_clock_[incr chain_index] $buf8 $inverted [list $top] $ix $iy]
      set top [$buffer findITerm A]
    }
  }
}
global_connect

# The skew stage set the output port's registers against the FIFO that feeds them, on the old
# tree's latency. Delay cells on the mux's functional input bring their mean clock arrival back to
# that figure in func and MBIST mode, and leave scan mode's path through the test input alone. The
# strobe leaves through the same mux, so the output port's data and strobe keep their relation.
refresh_estimates
lassign [arrival_stats $out_registers arrival_max_rise] - out_mean
puts [format "OUTPUT CLOCK registers at %.3f ns, %.3f ns before the rebuild" $out_mean $out_mean_before]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set load [$out_mux findITerm A0]
lassign [$out_mux getLocation] mx my
set cell_delay ""
set delay_cells 0
while {$delay_cells < 6} {
  set deficit [expr {$out_mean_before - $out_mean}]
  if {$cell_delay eq "" ? $deficit < 0.2 : $deficit < $cell_delay / 2} {
    break
  }
  set delay [new_clock_buffer out_clock_delay_[incr delay_cells] $delay_cell [$load getNet] [list $load] $mx $my]
  set load [$delay findITerm A]
  refresh_estimates
  set previous $out_mean
  lassign [arrival_stats $out_registers arrival_max_rise] - out_mean
  set cell_delay [expr {$out_mean - $previous}]
}
puts [format "OUTPUT CLOCK %d delay cells, registers at %.3f ns" $delay_cells $out_mean]

# LONG CLOCK NETS
# A clock leaf that reaches registers far from its driver gives them a late, slow edge (the ADC
# clock leaf of the ADC reset synchronizer, placed with the system reset synchronizer far from the
# ADC pads). 0.2 ns at the slow corner is about 150 ps, the limit, at the typical one, and a long
# leaf's routed wire, with its detours and antenna diodes, reads well above its estimate, so such
# a net is split from 0.15 ns on the estimate.
refresh_estimates
puts "LONG CLOCK NETS [split_long_clock_nets 0.15 250] nets split"

# CLOCK DRIVERS
# A buf_8 of the tree whose output, or any of whose sinks, has a slew over 0.2 ns at the slow
# corner becomes a buf_16.
refresh_estimates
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
  set out [get_pins [pin_name $driver]]
  set own [expr {max([get_property $out slew_max_rise], [get_property $out slew_max_fall])}]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [pin_name $iterm]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$own > 0.2 || $worst > 0.2} {
    lappend upsized [$driver getInst]
    puts "CLOCK DRIVERS [[$driver getInst] getName] on [$net getName], [format %.3f $own] ns at its output, [format %.3f $worst] ns at a sink"
  }
}
foreach inst $upsized {
  $inst swapMaster $buf16
  mark_stale
}
puts "CLOCK DRIVERS [llength $upsized] buf_8 made buf_16"

# CLOCK PINS
# A register clock pin with over 0.18 ns of slew at the slow corner (about 145 ps at the typical
# one) on a net that also drives leaf buffers gets a buf_4 of its own beside it, so that it sits
# one buffer down like the registers on the leaves.
refresh_estimates
set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set slow_pins {}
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
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_buf_} [$master getName]] && ![dummy_load $inst]} {
      incr leaves
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$leaves == 0} {
    continue
  }
  foreach iterm $registers {
    set pin [get_pins [pin_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.18} {
      lappend slow_pins [list $iterm $net $slew]
    }
  }
}
set pin_buffers 0
foreach entry $slow_pins {
  lassign $entry iterm net slew
  lassign [[$iterm getInst] getLocation] x y
  set buffer [new_clock_buffer clock_pin_[incr pin_buffers] $buf4 $net [list $iterm] $x $y]
  puts "CLOCK PINS [pin_name $iterm], [format %.3f $slew] ns on [$net getName], given [$buffer getName]"
}
puts "CLOCK PINS $pin_buffers register clock pins given a buffer"

# EARLY CHANNEL BRANCHES
# The scan-mode port skew counts each register's clock arrival from the mean of all. A channel
# branch that hangs high on a gated tree (steer's in_flight_q and in_data_q, in route-8) has
# registers more than the port skew limit of 1.2 ns ahead of the mean. Each channel mouth buffer
# whose earliest register lies over 1.0 ns before the mean of the system clock's registers gets
# buf_4 cells after it, one at a time, until it lies within 1.0 ns (three at most). The mean is
# taken over the system clock's registers in functional mode, since every register of the
# scan-mode count is on that tree but for a few on the ADC and SPI clocks.
set system_pins {}
foreach pin [register_clock_pins] {
  if {"sys_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend system_pins $pin
  }
}
set mouths {}
foreach inst [$block getInsts] {
  if {[string match channel_clock_* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    lappend mouths $inst
  }
}
set branch_delays 0
for {set step 1} {$step <= 4} {incr step} {
  refresh_estimates
  set total 0.0
  foreach pin $system_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $system_pins]}]
  set inserted 0
  foreach mouth $mouths {
    set registers [lmap entry [registers_below [output_net_of $mouth]] {lindex $entry 0}]
    if {[llength $registers] == 0} {
      continue
    }
    lassign [arrival_stats $registers arrival_max_rise] earliest
    if {$earliest >= $mean - 1.0} {
      continue
    }
    if {$step == 4} {
      puts "EARLY CHANNEL BRANCHES [$mouth getName] still [format %.3f [expr {$mean - $earliest}]] ns before the mean after three buffers"
      continue
    }
    set driver [branch_end $mouth]
    set branch [output_net_of $driver]
    set loads [lmap iterm [$branch getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [$driver getLocation] x y
    set buffer [new_clock_buffer branch_delay_[incr branch_delays] $buf4 $branch $loads $x $y]
    puts "EARLY CHANNEL BRANCHES step $step, [$mouth getName] earliest register [format %.3f [expr {$mean - $earliest}]] ns before the mean ([format %.3f $mean] ns), [$buffer getName] added"
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
puts "EARLY CHANNEL BRANCHES $branch_delays buffers"

# TEST CLOCK TAPS
# In scan mode the ADC, SPI and output port registers take scan_clk through their test clock muxes,
# whose test inputs the tree builder hangs on leaves of the register tree (3.9 to 4.6 ns down at
# the slow corner in route-5), far behind the free-running registers, which fails the port skew and
# MISO's scan-mode output budget. Each test input moves up the register tree to the net whose driver's arrival brings the
# mux's registers nearest the free-running mean. Both are measured in functional mode: the tree
# below each mux on its functional clock, the tree above it on sys_clk. A tap stage is a buf_8 with
# up to 1 mm of wire, counted at tap_stage_delay, which placement estimates give it at the slow
# corner (0.21 to 0.24 ns measured in scan mode).
set tap_stage_delay 0.23
refresh_estimates
lassign [arrival_stats [free_running_registers] arrival_max_rise] - free_mean
puts "TEST CLOCK TAPS [llength [free_running_registers]] free-running registers at [format %.3f $free_mean] ns"
set test_muxes {}
foreach mux [$block getInsts] {
  if {[string match u_core.u_clocks_resets.u_*_clk_mux.u_mux [$mux getName]]} {
    lappend test_muxes $mux
  }
}
if {[llength $test_muxes] == 0} {
  utl::error FLW 74 "no test clock mux found"
}
foreach mux $test_muxes {
  set name [$mux getName]
  set registers [registers_below [output_net_of $mux]]
  if {[llength $registers] == 0} {
    utl::error FLW 75 "no register below $name"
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
  set best [best_tap [tap_candidates $mux $tap_stage_delay] $target]
  if {$best eq ""} {
    utl::error FLW 76 "no net above the test input of $name has room for a tap"
  }
  lassign $best net arrival loads predicted
  set stages [tap_test_clock $mux $net]
  puts "TEST CLOCK TAPS $name, [llength $registers] registers [format %.3f $below_mux] ns below its input, test input wanted at [format %.3f $target] ns, now on [$net getName] driven at [format %.3f $arrival] ns, $stages tap buffers, [format %.3f $predicted] ns expected"
}
global_connect
refresh_estimates
report_slacks "CLOCK functional edits"

# TEST CLOCK TAPS, MEASURED IN SCAN MODE
# The tree below a mux can read differently in scan mode (the output port's: 1.3 ns in functional
# and 2.1 ns in scan mode, in route-5). Each mux's registers are measured against the free-running
# registers in scan mode, and a tap that misses by more than 0.2 ns moves to the candidate that
# does better by over 0.2 ns, with each tap stage at the delay that the present tap shows. The
# candidates lie up the tree from the present source, so a tap can move earlier and not later.
# Both modes put a clock on the sys_clk pad, so the functional constraints are cleared first. The
# netlist, the corners and the wire values stay loaded.
sta::clear_sta
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
mark_stale
refresh_estimates
set half [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
set moved 0
dict for {name error} [tap_errors $half] {
  set mux [$block findInst $name]
  lassign [tap_source $mux] source stages
  set source_arrival [scan_arrival [pin_name [driver_of_net $source]] $half]
  set now [scan_arrival $name/A1 $half]
  set stage_delay [expr {$stages > 0 ? ($now - $source_arrival) / $stages : $tap_stage_delay}]
  set target [expr {$now - $error}]
  puts "TEST CLOCK TAPS $name registers [format %+.3f $error] ns from the mean in scan mode, [format %.3f $stage_delay] ns a tap stage, test input wanted at [format %.3f $target] ns"
  if {abs($error) <= 0.2} {
    continue
  }
  set best [best_tap [tap_candidates $mux $stage_delay $half] $target]
  if {$best eq ""} {
    continue
  }
  lassign $best net arrival loads predicted
  if {$net ne $source && abs($predicted - $target) < abs($error) - 0.2} {
    set stages [tap_test_clock $mux $net]
    puts "TEST CLOCK TAPS $name test input on [$net getName], driven at [format %.3f $arrival] ns, $stages tap buffers, [format %.3f $predicted] ns expected"
    incr moved
  }
}
if {$moved > 0} {
  global_connect
  refresh_estimates
  dict for {name error} [tap_errors $half] {
    puts "TEST CLOCK TAPS $name registers now [format %+.3f $error] ns from the mean in scan mode"
  }
}

# LEGALIZATION
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/cts_clock_placement.rpt
mark_stale

# REPORTS
refresh_estimates
report_slacks "CLOCK scan mode"
report_port_spread "CLOCK scan mode" $half
report_checks -path_delay max -to [get_ports spi_miso] -format full_clock_expanded -fields {cap slew} -digits 3 > $flow_dir/reports/cts_clock_miso.rpt

sta::clear_sta
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
mark_stale
refresh_estimates
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
report_slacks "CLOCK after"
report_clock_pin_slew "CLOCK after"
report_design_area
puts "CLOCK [expr {[clock seconds] - $start_time}] s"

save_stage 6_3_clock
