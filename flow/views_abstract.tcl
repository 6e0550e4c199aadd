set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# ABSTRACT
# Each metal layer is blocked by one rectangle over the chip, which covers the bond pad pins on
# TopMetal2 as well. The abstract gives the outline and the bond pads, and no room to route over it.
set lef $views_dir/icefisher.lef
write_abstract_lef -bloat_occupied_layers $lef.part

# CHECK
# Read back as a library cell: the die size and a pin shape on exactly each bond pad of the
# routed database.
read_lef -library $lef.part
set master [[ord::get_db] findMaster icefisher]
if {$master eq "NULL"} {
  utl::error FLW 140 "$lef holds no macro icefisher"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  utl::error FLW 141 "$lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

proc shapes {boxes} {
  set result {}
  foreach box $boxes {
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}

set pads 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    utl::error FLW 142 "$lef has no pin $name"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[shapes [$bpin getBoxes]]
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    lappend found {*}[shapes [$mpin getGeometry]]
  }
  if {[lsort $expected] ne [lsort $found]} {
    utl::error FLW 143 "$lef pin $name has shapes {$found}, the database {$expected}"
  }
  incr pads [llength $found]
}
set pins [llength [$master getMTerms]]
if {$pins != [llength [$block getBTerms]] || $pads != 56} {
  utl::error FLW 144 "$lef has $pins pins on $pads pads, not [llength [$block getBTerms]] pins on 56 pads"
}

file rename -force $lef.part $lef
puts "VIEW icefisher.lef: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins on $pads pads"
