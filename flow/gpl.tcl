source flow/setup.tcl
load_stage 3_pdn

# GLOBAL PLACEMENT
# Timing-driven placement works here with the scan pins still open: after the placement repair it
# left 0.01 ns of setup slack where the plain placer left -1.57 ns. Its one round of repair_design
# takes about 14 of its 15 minutes on the full chip, so GPL_TIMING_DRIVEN=0 gives a quick run.
set placement_args {-density 0.60 -pad_left 1 -pad_right 1}
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  read_constraints $sdc_dir/func.sdc
  lappend placement_args -timing_driven -timing_driven_net_reweight_overflow {30}
}
global_placement {*}$placement_args

# CHANNEL CLEANUP
# The channel below each macro belongs to that macro's slice (request and read-data registers,
# adder, collar), because its pins are on the macro's bottom edge. Left to itself, the placer puts
# a few slice cells in the wrong channel and fills the rest of each channel with logic of other
# units, whose nets must then cross the macros, where Metal2 to Metal4 are blocked: global routing
# overflowed on 6,119 cells. Slice cells are pulled into their own channel and held there, the
# channels are blocked, and an incremental placement moves everything else out; with that the
# same placement overflowed on 966.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend column [list [[$inst getBBox] yMin] $inst]
  }
}
set floor [$core yMin]
set margin 6000
set slice_cells {}
set blockages {}
foreach entry [lsort -integer -index 0 $column] {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  set slice [string range [$macro getName] 0 end-[string length ".u_sram.u_macro"]]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 $floor
  set y1 [$box yMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string first "$slice." [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $y0 + $margin || $y > $y1 - $margin - 3780 || $x > $x1 - 20000} {
      set x [expr {min(max($x, $x0 + 2000), $x1 - 20000)}]
      set y [expr {min(max($y, $y0 + $margin), $y1 - $margin - 3780)}]
      $inst setLocation $x $y
      incr moved
    }
    $inst setPlacementStatus FIRM
    lappend slice_cells $inst
  }
  puts "CHANNEL $slice: $moved of its cells moved into the channel"
  lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  set floor [$box yMax]
}
global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $slice_cells {
  $inst setPlacementStatus PLACED
}

save_stage 4_gpl
