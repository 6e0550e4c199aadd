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


# ANTENNA DIODES DURING REPAIR
# The routing stage's diodes count as loads in the fanout check, so a repair with them on their
# nets read 53 nets over the fanout of 8 where sign-off reads none (route-4), and split them with
# long buf_1 fanout buffers. The diodes are taken off their nets for the repair and put back after
# it on the net that they were on, or removed where the repair has removed that net or, with
# drop_changed 1, changed its pins. The antenna stage after routing adds what the new wires need.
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
# A diode stays where the routing stage put it, beside the pins that its net had then. Once a
# repair buffers the net, the diode can stand far outside the box of the net's pins, and the router
# then runs a wire out to it and back (36 such diodes, 13.5 mm of detour, in route-9). A diode more
# than margin_um outside its net's pins goes before the repair, with its net's wire.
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
proc buffer_violators {report {prefix eco_split}} {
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
    puts "ECO buffers: a buf_8 beside $name ([[[$driver getInst] getMaster] getName]) for $loads loads"
  }
  puts "ECO buffers: [dict size $drivers] drivers with no larger size buffered"
}


# SLOW DRIVERS ON SHORT PATHS
# A gate on a path still short of the setup margin after the timing repair, which drives its net
# at more than $limit ns of slew, gets a buf_4 beside it that takes the net's loads. In route-28 a
# nor4_2 and a nand4_1 of stack's idle tree drove 91 and 58 fF at 1.23 and 1.08 ns of slew on the
# path into mbist_ctrl's all_idle_q, and the timing repair's own buffering failed on that path
# (RSZ-0075). Returns the number of buffers.
proc buffer_slow_drivers {margin limit {prefix eco_drive}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_driver]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} {
        continue
      }
      set name [get_full_name $pin]
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $name]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set master [[$iterm getInst] getMaster]
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [$master isBlock]
          || [string match *IOPad* [$master getName]]} {
        continue
      }
      dict set drivers $name [list $iterm $slew]
    }
  }
  set count 0
  dict for {name entry} $drivers {
    lassign $entry iterm slew
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "ECO slow drivers: a buf_4 beside $name ([[[$iterm getInst] getMaster] getName]), [format %.3f $slew] ns"
  }
  puts "ECO slow drivers: $count drivers on paths under $margin ns buffered"
  return $count
}

# EXTRACTED AND ESTIMATED WIRES TOGETHER
# Every net with a wire takes its extraction (read_extracted, files NAME_CORNER.spef) and every net
# without one, which an ECO stage changed, its placement estimate. OpenSTA's read_spef drops the
# estimates of the nets that its file does not name, so that read_extracted alone times those nets
# with no wire at all (24 fF estimated, 0 fF read after the extraction in a probe
# of route-9). The estimate and the extraction are merged into one file per corner
# (flow/spef_merge.py, files NAME_merged_CORNER.spef) and that is read.
proc read_extracted_with_estimates {name} {
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  estimate_parasitics -placement -spef_file $::flow_dir/${name}_estimate.spef
  read_extracted $name
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  set out [open $::flow_dir/reports/${name}_wired_nets.txt w]
  puts $out [join $wired "\n"]
  close $out
  foreach corner {slow fast} {
    set estimate $::flow_dir/${name}_estimate_$corner.spef
    if {![file exists $estimate]} {
      utl::error FLW 131 "the estimate of the $corner corner was not written to $estimate"
    }
    exec $python flow/spef_merge.py $::flow_dir/${name}_$corner.spef $estimate \
      $::flow_dir/reports/${name}_wired_nets.txt $::flow_dir/${name}_merged_$corner.spef >@ stdout
    read_spef -corner $corner $::flow_dir/${name}_merged_$corner.spef
  }
}

# ECO STEPS
# Each step writes the number of nets that it changed; the steps after the repair go through
# unchanged when both repairs changed none.
proc write_changes {file count} {
  set out [open $file w]
  puts $out $count
  close $out
}
proc changes_made_in {mode} {
  set name $::flow_dir/reports/eco_${mode}_changes.txt
  if {![file exists $name]} {
    utl::error FLW 140 "$name is missing"
  }
  set file [open $name]
  set count [string trim [read $file]]
  close $file
  if {![string is integer -strict $count]} {
    utl::error FLW 141 "$name holds no count"
  }
  return $count
}
proc changes_made {} {
  return [expr {[changes_made_in func] + [changes_made_in scan]}]
}

# FUNCTIONAL SETUP PATHS FOR THE SCAN-MODE STAGE
# The nets of every functional path with less than 0.5 ns of setup slack at the slow corner are
# listed, and the scan-mode repair leaves them alone.
proc write_critical_nets {file} {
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
  set out [open $file w]
  puts $out [join [dict keys $critical] "\n"]
  close $out
  puts "ECO [dict size $critical] nets on functional paths with less than 0.5 ns of setup slack"
}
