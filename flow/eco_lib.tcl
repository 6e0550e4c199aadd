# ECO HELPERS
# Shared by the ECO stages: a snapshot of the database, the nets changed since, and legalization
# of new and changed cells only.

# SNAPSHOT
# Each instance's master, place and orientation, and each net's pins, before any change.
proc pin_set {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc take_snapshot {} {
  set ::before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [inst_state $inst]
  }
  set ::nets_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::nets_before [$net getName] [pin_set $net]
  }
}

# Signal nets whose pins changed, or one of whose cells was added, resized or moved, since the
# snapshot.
proc touched_nets {} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [pin_set $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::before [$inst getName]] || [dict get $::before [$inst getName]] ne [inst_state $inst]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

# Nets in keep (dbNet objects) keep their wires: a clock net whose driver was only resized.
proc drop_touched_wires {label {keep {}}} {
  set dropped 0
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL" && $net ni $keep} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "ECO $label: wires of $dropped changed nets removed"
}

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
  return $buffer
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Cells that are unchanged since the snapshot are locked, so that only new and resized cells move,
# and the cells in free.
proc legalize_changed {report {free {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [inst_state $inst]
        && [$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report
}

# CLOCK TREE EDITS
# Shared by the functional and the scan-mode ECO stages.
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


# TEST CLOCK TAPS
# A tap from a tree net to a test clock mux is a buffer beside the net's driver, so that the tree
# net takes one pin's load, and repeaters at most ::repeat apart from there to the mux. Each of
# those stages is counted at ::tap_stage_delay, the slow-corner delay of a buf_8 stage with up to
# 1 mm of wire (0.22 to 0.42 ns on the extracted wires of route-5).
set ::tap_stage_delay 0.3

proc tap_points {driver mux} {
  lassign [$driver getLocation] dx dy
  lassign [$mux getLocation] mx my
  if {abs($dx - $mx) + abs($dy - $my) <= $::repeat} {
    return {}
  }
  return [repeater_points [list [list $dx $dy] [list $dx $my] [list $mx $my]]]
}

# The register-tree nets that a mux's test input can be tapped from, from its present source up to
# the clock pad, each with its driver's arrival, its load count and the arrival that a tap from it
# would give at the test input. The source is found above the taps' own buffers.
proc tap_candidates {mux} {
  set net [[$mux findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![string match eco_*clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set candidates {}
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    set stages [expr {[llength [tap_points [$driver getInst] $mux]] + 1}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend candidates [list $net $arrival $loads [expr {$arrival + $stages * $::tap_stage_delay}]]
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

# Moves the mux's test input onto a tap from the net; the old tap's buffers, and tree buffers left
# without load, go.
proc tap_test_clock {mux net prefix} {
  set test_pin [$mux findITerm A1]
  set old [$test_pin getNet]
  $test_pin disconnect
  remove_unloaded_buffers $old
  set driver [[driver_of_net $net] getInst]
  set block [ord::get_db_block]
  set temporary [odb::dbNet_create $block ${prefix}_[$mux getName]_net]
  $temporary setSigType CLOCK
  $test_pin connect $temporary
  set load $test_pin
  set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
  set points [tap_points $driver $mux]
  lassign [$driver getLocation] dx dy
  lappend points [list $dx $dy]
  foreach point $points {
    set buffer [new_clock_buffer ${prefix}_[incr ::tap_index] $buf8 $net [list $load] {*}$point]
    set load [$buffer findITerm A]
  }
  odb::dbNet_destroy $temporary
  return [llength $points]
}
set ::tap_index 0

# LONG CLOCK NETS
# A leaf net of the tree (all its loads registers, latches or dummy loads) whose far loads lie more than $far um
# from its driver, with a clock pin over the slew threshold, gives those loads a buf_8 of their own
# beside the driver. Nets above the leaves are left alone, since a stage more on one branch moves
# all the registers below it. Diodes on the net go with
# its wire; the routing stage's antenna repair adds those that the new wires need.
proc split_long_clock_nets {threshold far} {
  set block [ord::get_db_block]
  set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set near {}
    set distant {}
    set diodes {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isSequential] && ![string match *lgcp* [[$inst getMaster] getName]]} {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise],
                                     [get_property [get_pins $pin] slew_max_fall])}]
      } elseif {![string match clkload* [$inst getName]]} {
        # Only leaf nets, whose loads are all registers, latches and the tree builder's dummy
        # loads (clkload*), are split.
        set worst 0.0
        break
      }
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $far * $::dbu} {
        lappend distant $iterm
      } else {
        lappend near $iterm
      }
    }
    if {$worst <= $threshold || [llength $near] == 0 || [llength $distant] == 0} {
      continue
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    set buffer [new_clock_buffer eco_clock_split_[incr split] $buf8 $net $distant $dx $dy]
    puts "ECO long clock nets: [$net getName], [format %.3f $worst] ns at a register, [llength $distant] of [expr {[llength $near] + [llength $distant]}] loads beyond $far um onto [$buffer getName]"
  }
  return $split
}

# ANTENNA DIODES DURING REPAIR
# The routing stage's diodes count as loads in the fanout check, so the repair read 53 nets with
# more than eight loads in route-4 where sign-off reads none, and split them with buf_1 fanout
# buffers whose nets, 1.9 mm wide, were estimated at about 300 fF and routed at up to 570 fF
# (route-6). The diodes are taken off their nets for the repair and put back after it on the net
# that they were on, or removed where the repair has removed that net; antenna repair after routing
# adds what the new wires need.
proc detach_diodes {} {
  set ::detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::detached [list [$inst getName] [$net getName]]
      $iterm disconnect
    }
  }
  # each diode net's pins without its diodes, for attach_diodes
  set ::diode_nets [dict create]
  foreach entry $::detached {
    set net_name [lindex $entry 1]
    dict set ::diode_nets $net_name [pin_set [[ord::get_db_block] findNet $net_name]]
  }
  puts "ECO diodes: [llength $::detached] taken off their nets"
}
# With drop_changed 1, a diode whose net has other pins than when it was taken off goes for good
# (see drop_stale_diodes).
proc attach_diodes {{drop_changed 0}} {
  set block [ord::get_db_block]
  set back 0
  set removed 0
  set dropped 0
  # the nets are compared before any diode goes back, since a net can hold several
  set changed [dict create]
  dict for {net_name pins} $::diode_nets {
    set net [$block findNet $net_name]
    dict set changed $net_name [expr {$net ne "NULL" && [pin_set $net] ne $pins}]
  }
  foreach entry $::detached {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$net ne "NULL" && $drop_changed && [dict get $changed $net_name]} {
      odb::dbInst_destroy $inst
      incr dropped
    } elseif {$net ne "NULL"} {
      [$inst findITerm A] connect $net
      incr back
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "ECO diodes: $back put back, $removed removed with their nets, $dropped removed from changed nets"
}

# STALE DIODES
# A diode stays where the routing stage put it, beside the pins that its net had then. When a
# later round buffers the net, the diode went back onto the driver's part, so that the router ran
# that part out to the diode and back: in route-9's first trial (runs/route-9.rst), 36 diodes stood
# more than 20 um outside the box of their nets' other pins, 13.5 mm of such distance in all
# (mb_inject[2]: pins within 175 um, 1,517 um routed, to two diodes 500 um away); they made the
# trial's worst setup path, its slew miss and its capacitance miss. From the third round on, such
# a diode goes before the repair, with its net's wire, and a diode whose net the round changes does
# not come back (attach_diodes 1). The antenna stage after the round's routing gives the new routes
# the diodes that they need.
proc drop_stale_diodes {margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set kept {}
  set dropped 0
  foreach entry $::detached {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    lassign [[$inst findITerm A] getAvgXY] - x y
    if {[llength $xs] > 0
        && $x >= [tcl::mathfunc::min {*}$xs] - $margin && $x <= [tcl::mathfunc::max {*}$xs] + $margin
        && $y >= [tcl::mathfunc::min {*}$ys] - $margin && $y <= [tcl::mathfunc::max {*}$ys] + $margin} {
      lappend kept $entry
      continue
    }
    odb::dbInst_destroy $inst
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr dropped
  }
  set ::detached $kept
  puts "ECO diodes: $dropped more than $margin_um um outside their nets' pins removed, with their nets' wires"
}

# DRIVERS OVER THE SLEW AND CAPACITANCE LIMITS
# repair_design leaves nets with extracted wires over their limits (15 slew and 44 capacitance
# misses after it in route-6), so the driver of each such net is sized up one step of its family,
# up to three rounds. Pads, macros and clock nets are left alone.
proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] - family size]} {
    return "NULL"
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size} {
      set candidate [[ord::get_db] findMaster ${family}_$larger]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return "NULL"
}
proc upsize_violators {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set drivers [dict create]
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
        continue
      }
      # Sign-off names drop the escapes that the database keeps in instance names.
      set slash [string last / $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [driver_of_net $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [string match *IOPad* [[$inst getMaster] getName]]} {
        continue
      }
      dict set drivers [$inst getName] $inst
    }
    close $file
    set sized 0
    dict for {name inst} $drivers {
      set larger [next_size [$inst getMaster]]
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        incr sized
      }
    }
    puts "ECO upsizing round $round: [dict size $drivers] drivers of nets over a limit, $sized sized up"
    if {$sized == 0} {
      break
    }
  }
}

# DRIVERS WITH NO LARGER SIZE
# A net still over the slew or capacitance limit after sizing, whose driver has no larger size in
# the kit (o21ai_1 and nor3_2 in route-7, 3.4 ns of slew into a 2 mm net), gets a buf_8 beside its
# driver that takes over all its loads, so that the driver sees only the buffer's input. The
# resizer's own insert_buffer estimates the two nets. Pads, macros, clock nets and nets that reach
# a port are left alone.
# The buffers and their nets are named PREFIX_N and PREFIX_net_N.
proc buffer_violators {report {prefix eco2_split}} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set drivers [dict create]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of_net $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *IOPad* [$master getName]] || [next_size $master] ne "NULL"} {
      continue
    }
    dict set drivers [$inst getName] $driver
  }
  close $file
  set count 0
  dict for {name driver} $drivers {
    set net [$driver getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [[$driver getInst] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "ECO2 buffers: a buf_8 beside $name ([[[$driver getInst] getMaster] getName]) for $loads loads"
  }
  puts "ECO2 buffers: [dict size $drivers] drivers with no larger size buffered"
}
