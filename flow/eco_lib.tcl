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

proc drop_touched_wires {label} {
  set dropped 0
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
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

# Cells that are unchanged since the snapshot are locked, so that only new and resized cells move.
proc legalize_changed {report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [inst_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
