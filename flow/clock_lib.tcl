# TREE WALKING
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The tree builder's dummy loads are buffers and inverters with no output net.
proc dummy_load {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [output_net_of $inst] eq "NULL"}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output clock divider is the register that drives the RTL's output clock buffer, through any
# buffers that placement repair put on that net.
proc output_clock_divider {} {
  set block [ord::get_db_block]
  set buffer [$block findInst u_core.u_clocks_resets.u_out_clk_buf.u_buf]
  if {$buffer eq "NULL"} {
    utl::error FLW 61 "output clock buffer not found"
  }
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 62 "no register drives the output clock buffer"
}

# A register's clock pin, as the Liberty view marks it: a register whose scan data pin hangs on a
# clock net (the output clock divider shifts into the next flop of its chain) is no clock sink.
proc register_clock_pin {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  return [expr {[llength $pin] == 1 && [get_property $pin is_register_clock]}]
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
      if {[dummy_load $inst]} {
        lappend buffers $inst
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [output_net_of $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Register clock pins below a net through buffers, delay cells and inverters, each with the number
# of inverters on its way modulo 2.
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
      } elseif {[[$inst getMaster] isSequential] && [register_clock_pin $iterm]} {
        lappend found [list [pin_name $iterm] $inverted]
      }
    }
  }
  return $found
}

# Clock gates and channel mouth buffers start branches of their own.
proc branch_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]] || [string match channel_clock_* [$inst getName]]} {
      dict set roots [$inst getName] $inst
    }
  }
  return $roots
}

# Register and macro clock pins of one branch, down to the next branch roots.
proc branch_sinks {net roots} {
  set registers {}
  set macros {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros [pin_name $iterm]
      } elseif {[dict exists $roots [$inst getName]]} {
        continue
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output [output_net_of $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential]} {
        lappend registers [pin_name $iterm]
      }
    }
  }
  return [list $registers $macros]
}

proc free_running_registers {} {
  set block [ord::get_db_block]
  set pad_net [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet]
  return [lindex [branch_sinks $pad_net [branch_roots]] 0]
}

proc arrival_stats {pins property} {
  set values [lmap pin $pins {get_property [get_pins $pin] $property}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# PLACEMENT ESTIMATES
# Every cell added, resized or moved changes the estimates, so an edit marks them stale and the
# next measurement estimates them afresh.
set ::estimates_stale 1
proc mark_stale {} {
  set ::estimates_stale 1
}
proc refresh_estimates {} {
  if {$::estimates_stale} {
    estimate_parasitics -placement
    set ::estimates_stale 0
  }
}

# NEW CELLS
proc new_clock_buffer {name master net loads x y} {
  set block [ord::get_db_block]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  mark_stale
  return $buffer
}

# Points every ::repeat along a path of corner points, walked back from its last point, where the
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

# LONG CLOCK NETS
# A leaf net of the tree (all its loads registers, latches or dummy loads) with a clock pin over the
# slew threshold, whose register loads lie in groups more than $far um apart, gives each group a
# buf_8 of its own among its registers, so that no register sees the wires to the other groups.
# Dummy loads stay on the net. Nets above the leaves are left alone, since a stage more on one
# branch moves all the registers below it.
proc split_long_clock_nets {threshold far} {
  set block [ord::get_db_block]
  set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
        set pin [get_pins [pin_name $iterm]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend registers $iterm
      } elseif {![dummy_load $inst]} {
        set worst 0.0
        break
      }
    }
    if {$worst <= $threshold} {
      continue
    }

    # groups around the first register of each
    set groups {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $far * $::dbu} {
          lset groups $index 2 [concat $members [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    if {[llength $groups] > 1} {
      lappend long [list $net $worst $groups]
    }
  }

  # The changes follow the measurement: timing is not read again until the estimates are renewed.
  set split 0
  foreach entry $long {
    lassign $entry net worst groups
    set names {}
    foreach group $groups {
      lassign $group - - members
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [new_clock_buffer clock_split_[incr split] $buf8 $net $members \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      lappend names "[$buffer getName] ([llength $members])"
    }
    puts "LONG CLOCK NETS [$net getName]: [format %.3f $worst] ns at a register, groups more than $far um apart behind [join $names {, }]"
  }
  return [llength $long]
}

# EARLY CHANNEL BRANCHES
# The last of the delay buffers (branch_delay_N) that follow a channel mouth buffer, or the mouth
# buffer itself.
proc branch_end {mouth} {
  set driver $mouth
  while 1 {
    set net [output_net_of $driver]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
    if {[llength $loads] != 1 || ![string match branch_delay_* [[lindex $loads 0] getName]]} {
      return $driver
    }
    set driver [lindex $loads 0]
  }
}

# TEST CLOCK TAPS
# A tap from a tree net to a test clock mux is a buf_8 beside the net's driver, so that the tree net
# takes one pin's load, and repeaters at most ::repeat apart from there to the mux. Tap buffers are
# named clock_tap_N.
proc tap_points {driver mux} {
  lassign [$driver getLocation] dx dy
  lassign [$mux getLocation] mx my
  if {abs($dx - $mx) + abs($dy - $my) <= $::repeat} {
    return {}
  }
  return [repeater_points [list [list $dx $dy] [list $dx $my] [list $mx $my]]]
}

# The net that drives the chain of tap buffers ahead of a mux's test input, and the chain's length.
proc tap_source {mux} {
  set net [[$mux findITerm A1] getNet]
  set stages 0
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![string match clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    incr stages
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $stages]
}

# The register-tree nets that a mux's test input can be tapped from, from its present source up to
# the clock pad, each with its driver's arrival, its load count and the arrival that a tap from it
# would give at the test input, with each tap stage at stage_delay. In scan mode the arrivals are
# taken within half a period, where the falling-edge registers are compared with the rest.
proc tap_candidates {mux stage_delay {half 0}} {
  set net [lindex [tap_source $mux] 0]
  set candidates {}
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    if {$half > 0} {
      set arrival [expr {fmod($arrival, $half)}]
    }
    set stages [expr {[llength [tap_points [$driver getInst] $mux]] + 1}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend candidates [list $net $arrival $loads [expr {$arrival + $stages * $stage_delay}]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $candidates
}

# The candidate whose tap gives the arrival nearest the target at the test input. A net with eight
# loads or more takes no tap, since the kit's fanout limit is eight.
proc best_tap {candidates target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival loads predicted
    if {$loads >= 8} {
      continue
    }
    if {$best eq "" || abs($predicted - $target) < abs([lindex $best 3] - $target)} {
      set best $candidate
    }
  }
  return $best
}

# A tree buffer left with no load but dummy loads goes, and so does the one above it if that is
# then unloaded too.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dummy_load $inst]} {
        lappend dummies $inst
      } else {
        return
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    puts "TEST CLOCK TAPS [$driver getName] has no load left and is removed"
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Moves the mux's test input onto a tap from the net; the old tap's buffers, and tree buffers left
# without load, go. They go after the new tap is in place, since the net can lie on the old tap's
# way and would otherwise go with it.
proc tap_test_clock {mux net} {
  set test_pin [$mux findITerm A1]
  set old [$test_pin getNet]
  $test_pin disconnect
  set driver [[driver_of_net $net] getInst]
  set block [ord::get_db_block]
  set temporary [odb::dbNet_create $block clock_tap_[$mux getName]_net]
  $temporary setSigType CLOCK
  $test_pin connect $temporary
  set load $test_pin
  set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
  set points [tap_points $driver $mux]
  lassign [$driver getLocation] dx dy
  lappend points [list $dx $dy]
  foreach point $points {
    set buffer [new_clock_buffer clock_tap_[incr ::tap_index] $buf8 $net [list $load] {*}$point]
    set load [$buffer findITerm A]
  }
  odb::dbNet_destroy $temporary
  remove_unloaded_buffers $old
  return [llength $points]
}
set ::tap_index 0

# SCAN-MODE ARRIVALS
# Every flop of the kit takes the rising edge at its clock pin, and the output port's falling-edge
# registers sit behind an inverter, half a period later. Arrivals are therefore taken within half
# a period, so that every register is compared with the rest.
proc scan_arrival {pin half} {
  return [expr {fmod([get_property [get_pins $pin] arrival_max_rise], $half)}]
}

proc mean_scan_arrival {pins half} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [scan_arrival $pin $half]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The registers below each test clock mux against the free-running ones, in scan mode.
proc tap_errors {half} {
  set free_mean [mean_scan_arrival [free_running_registers] $half]
  set errors [dict create]
  foreach mux [[ord::get_db_block] getInsts] {
    if {[string match u_core.u_clocks_resets.u_*_clk_mux.u_mux [$mux getName]]} {
      set pins [lmap register [registers_below [output_net_of $mux]] {lindex $register 0}]
      dict set errors [$mux getName] [expr {[mean_scan_arrival $pins $half] - $free_mean}]
    }
  }
  return $errors
}

# REPORTS
# Register clock pins: every flop and latch, but not the clock gates and macros.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *gcp* [get_property $cell ref_name]] && ![get_property $cell is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend pins [get_pins [pin_name $iterm]]
        }
      }
    }
  }
  return $pins
}

# The slow corner's slews are the larger, so the largest over both corners is the slow corner's.
proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc report_slacks {label} {
  set line "$label:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.3f ns (TNS %.2f), hold %.3f ns;" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts [string trimright $line ";"]
}

proc report_clock_pin_slew {label} {
  lassign [worst_slew [register_clock_pins]] register register_pin
  lassign [worst_slew [macro_clock_pins]] macro macro_pin
  puts [format "%s: clock pin slew %.3f ns at registers (%s), %.3f ns at macros (%s)" \
    $label $register $register_pin $macro $macro_pin]
}

# The scan-mode port skew counts every register's clock arrival from the mean over all of them.
proc report_port_spread {label half} {
  set pins {}
  foreach pin [register_clock_pins] {
    if {"scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  set arrivals [lmap pin $pins {expr {fmod([get_property $pin arrival_max_rise], $half)}}]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set early_pin [get_full_name [lindex $pins [lsearch -exact -real $arrivals $early]]]
  set late_pin [get_full_name [lindex $pins [lsearch -exact -real $arrivals $late]]]
  puts [format "%s: %d port registers, mean %.3f ns, earliest %.3f ns (%+.3f, %s), latest %.3f ns (%+.3f, %s)" \
    $label [llength $pins] $mean $early [expr {$early - $mean}] $early_pin $late [expr {$late - $mean}] $late_pin]
}

# CLOCK BRANCHES
# One line for each branch of the sys_clk tree: the free-running registers, every clock gate and
# every channel buffer. Arrivals are the latest over the loaded corners (max) and the earliest
# (min), at register clock pins and, where the branch clocks a macro, at its clock pin.
proc report_clock_branches {file} {
  set block [ord::get_db_block]
  set roots [branch_roots]
  set branches [list [list free [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet]]]
  foreach name [lsort [dict keys $roots]] {
    set inst [dict get $roots $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend branches [list $name [$iterm getNet]]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-58s %5s  %-23s %-23s %s" branch regs "max: min mean max" "min: min mean max" "macro clock pin max, min"]
  set reference ""
  foreach branch $branches {
    lassign $branch name net
    lassign [branch_sinks $net $roots] registers macros
    if {[llength $registers] == 0 && [llength $macros] == 0} {
      continue
    }
    set line [format "%-58s %5d " $name [llength $registers]]
    if {[llength $registers] > 0} {
      lassign [arrival_stats $registers arrival_max_rise] low mean high
      if {$reference eq ""} {
        set reference $mean
      }
      append line [format " %6.3f %6.3f %6.3f " $low $mean $high]
      lassign [arrival_stats $registers arrival_min_rise] low mean high
      append line [format " %6.3f %6.3f %6.3f " $low $mean $high]
    } else {
      append line [format " %-23s %-23s" - -]
    }
    if {[llength $macros] > 0} {
      lassign [arrival_stats $macros arrival_max_rise] - slow_macro
      lassign [arrival_stats $macros arrival_min_rise] - fast_macro
      append line [format "  %6.3f %6.3f, %.3f ahead of the free registers" $slow_macro $fast_macro [expr {$reference - $slow_macro}]]
    }
    puts $out $line
  }
  close $out
}
