source flow/setup.tcl
load_stage 3_fences

# CHANNELS
# Each bank macro of the west column has a channel below it, which holds the bank's group from the
# previous step (its slice and the logic of u_stack that serves only that bank). A channel's
# nets can leave it only at its east end, since Metal2 to Metal4 are blocked over the macros, so
# every other cell is kept out of the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend column [list [[$inst getBBox] yMin] $inst]
  }
}
set channels {}
set floor [$core yMin]
set index 0
foreach entry [lsort -integer -index 0 $column] {
  set box [[lindex $entry 1] getBBox]
  set group [$block findGroup channel_$index]
  if {$group ne "NULL"} {
    set names {}
    foreach inst [$group getInsts] {
      lappend names [$inst getName]
    }
    lappend channels [list $names [$box xMin] $floor [$box xMax] [$box yMin]]
    # the placer takes grouped cells for members of a region, so the groups wait for legalization
    odb::dbGroup_destroy $group
    set column_top [$box yMax]
  }
  set floor [$box yMax]
  incr index
}
if {[llength $channels] != 8} {
  utl::error FLW 41 "expected 8 bank channel groups, found [llength $channels]"
}

# GLOBAL PLACEMENT
# Timing-driven placement works here with the scan pins still open: after the placement repair it
# left 0.01 ns of setup slack where the plain placer left -1.57 ns. Its one round of repair_design
# takes most of the stage's time on the full chip, so GPL_TIMING_DRIVEN=0 gives a quick run.
# Placing the channels as fence regions, or with the grouped cells held and the channels blocked,
# made the placer diverge (GPL-0305), so the whole chip is placed at once and then sorted.
set placement_args {-density 0.60 -pad_left 1 -pad_right 1}
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  read_constraints $sdc_dir/func.sdc
  lappend placement_args -timing_driven -timing_driven_net_reweight_overflow {30}
}
global_placement {*}$placement_args

# SORTING
# Grouped cells outside their channel go to its nearest point. Other cells inside a channel or over
# a macro of the column leave by the channel's east end, the only way their nets could take, for
# the nearest room east of the column (EVICTION below).
# Timing-driven placement replaces buffers, so the groups are found again by name, and a new cell
# in a channel whose narrow nets reach that channel's group alone joins it.
set margin 2000
set grouped {}
set members {}
set index 0
foreach channel $channels {
  set cells {}
  foreach name [lindex $channel 0] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
      dict set grouped $inst $index
    }
  }
  lappend members $cells
  incr index
}

proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel names x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}

proc group_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $::grouped $neighbour]} {
        dict set found [dict get $::grouped $neighbour] 1
      }
    }
  }
  return [dict keys $found]
}

set joined 0
for {set round 0} {$round < 3} {incr round} {
  foreach inst [$block getInsts] {
    if {[dict exists $grouped $inst] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    set index [channel_of {*}[$inst getLocation]]
    if {$index >= 0 && [group_neighbours $inst] eq [list $index]} {
      dict set grouped $inst $index
      lset members $index [concat [lindex $members $index] [list $inst]]
      incr joined
    }
  }
}
puts "CHANNEL $joined new cells joined the group of their channel"

set index 0
foreach channel $channels {
  lassign $channel names x0 y0 x1 y1
  set cells [lindex $members $index]
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}]
    set inside_y [expr {min(max($y, $y0 + $margin), $y1 - $margin - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "CHANNEL channel_$index: $moved of [llength $cells] grouped cells moved into the channel"
  incr index
}
# EVICTION
# The cells that leave the column go to the nearest room east of it, so that no bin of 20 um by 8
# rows there holds more cell area than global placement's density, and legalization finds the room
# without spilling into the units in front of the channel mouths. The cells that global placement
# put east of the column stay where they are and fill the bins first. The deepest cells go first:
# a cell deep in a channel was put there for its nets to the west or south (the ADC pads lie below
# channel 0), so it gets the room nearest the mouth.
set column_east [lindex $channels end 3]
set density 0.60
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_w [ord::microns_to_dbu 20.0]
set bin_h [expr {8 * $row_height}]
set east_x0 [expr {$column_east + $margin}]
set east_y0 [$core yMin]
set bins_x [expr {([$core xMax] - $margin - $east_x0) / $bin_w}]
set bins_y [expr {([$core yMax] - $east_y0) / $bin_h}]
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set room($i,$j) [expr {$density * double($bin_w) * $bin_h}]
  }
}
proc bin_overlap {i j x0 y0 x1 y1} {
  set bx0 [expr {$::east_x0 + $i * $::bin_w}]
  set by0 [expr {$::east_y0 + $j * $::bin_h}]
  set w [expr {min($x1, $bx0 + $::bin_w) - max($x0, $bx0)}]
  set h [expr {min($y1, $by0 + $::bin_h) - max($y0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}
# Blockages (the macros' halos) take their area out of the bins they cover.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set i0 [expr {max(0, ([$box xMin] - $east_x0) / $bin_w)}]
  set i1 [expr {min($bins_x - 1, ([$box xMax] - $east_x0) / $bin_w)}]
  set j0 [expr {max(0, ([$box yMin] - $east_y0) / $bin_h)}]
  set j1 [expr {min($bins_y - 1, ([$box yMax] - $east_y0) / $bin_h)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set room($i,$j) [expr {$room($i,$j) - $density * [bin_overlap $i $j [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
  }
}
set leaving {}
foreach inst [$block getInsts] {
  if {[dict exists $grouped $inst] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  if {$x < $column_east && $y < $column_top} {
    lappend leaving [list [expr {$column_east - $x}] $inst $y $area]
  } elseif {$x >= $east_x0} {
    set i [expr {($x + [$master getWidth] / 2 - $east_x0) / $bin_w}]
    set j [expr {($y + [$master getHeight] / 2 - $east_y0) / $bin_h}]
    if {$i < $bins_x && $j >= 0 && $j < $bins_y} {
      set room($i,$j) [expr {$room($i,$j) - $area}]
    }
  }
}
# Bins by distance from a mouth at their own height: 20 um east counts as much as 20 um north or
# south.
set offsets {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set dj [expr {-$bins_y}]} {$dj <= $bins_y} {incr dj} {
    lappend offsets [list [expr {$i * $bin_w + abs($dj) * $bin_h}] $i $dj]
  }
}
set offsets [lsort -integer -index 0 $offsets]
set evicted 0
set unplaced 0
set farthest 0
foreach entry [lsort -integer -decreasing -index 0 $leaving] {
  lassign $entry depth inst y area
  set master [$inst getMaster]
  set j0 [expr {min($bins_y - 1, max(0, ($y - $east_y0) / $bin_h))}]
  set target ""
  foreach offset $offsets {
    lassign $offset distance i dj
    set j [expr {$j0 + $dj}]
    if {$j >= 0 && $j < $bins_y && $room($i,$j) >= $area} {
      set target [list $i $j $distance]
      break
    }
  }
  if {$target eq ""} {
    incr unplaced
    continue
  }
  lassign $target i j distance
  set count [expr {[info exists filled($i,$j)] ? $filled($i,$j) : 0}]
  set filled($i,$j) [expr {$count + 1}]
  set room($i,$j) [expr {$room($i,$j) - $area}]
  # Within its bin a cell takes the next of the bin's eight rows and steps east every eight cells.
  set new_x [expr {$east_x0 + $i * $bin_w + min(($count / 8) * $row_height, $bin_w - [$master getWidth])}]
  set new_y [expr {$east_y0 + $j * $bin_h + ($count % 8) * $row_height}]
  $inst setLocation $new_x $new_y
  set farthest [expr {max($farthest, $distance)}]
  incr evicted
}
if {$unplaced > 0} {
  utl::error FLW 45 "no room east of the column for $unplaced of [llength $leaving] cells leaving it"
}
puts "CHANNEL $evicted other cells moved east of the column, the farthest [format %.1f [ord::dbu_to_microns $farthest]] um from its mouth"

# FENCES
# Legalization keeps each group inside its channel and every other cell out of the channels.
set strays 0
set index 0
foreach channel $channels {
  lassign $channel names x0 y0 x1 y1
  set cells [lindex $members $index]
  set region [odb::dbRegion_create $block channel_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region channel_$index]
  foreach inst $cells {
    $group addInst $inst
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      incr strays
    }
  }
  incr index
}
set intruders 0
foreach inst [$block getInsts] {
  if {[dict exists $grouped $inst] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel cells x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr intruders
    }
  }
}
puts "FENCES $strays group cells outside their channel, $intruders other cells inside a channel"

# TMEM CHANNEL
# The tmem channel and the corner above tmem are open to every unit, and the placer puts out_port
# and track there. It does not see that tmem stands between them: in route-23 both units stood on
# both sides of tmem (out_port 2,554 cells above it and 748 in its channel), and nets between
# the two halves went round tmem's east end, 1.3 to 1.5 mm of global route for pins 170 to 190 um
# apart (func setup -4.00 ns on global routes at placement, +0.64 ns on the placement's estimate).
# So every cell in the tmem channel but tmem's own slice goes to the corner above tmem, in mirrored
# order (the deepest in the channel highest in the corner), stretched over the corner's height.
set tmem_macro ""
set wmem_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[string match u_core.u_tmem_slice.* [$inst getName]]} {
      set tmem_macro $inst
    } elseif {[string match u_core.u_wmem_slice.* [$inst getName]]} {
      set wmem_macro $inst
    }
  }
}
if {$tmem_macro eq "" || $wmem_macro eq ""} {
  utl::error FLW 43 "tmem or wmem macro not found"
}
set tmem_box [$tmem_macro getBBox]
set wmem_box [$wmem_macro getBBox]
set halo [ord::microns_to_dbu 5.0]
set channel_floor $column_top
set channel_top [$tmem_box yMin]
set corner_floor [expr {[$tmem_box yMax] + $halo + $margin}]
set corner_top [expr {[$core yMax] - $margin}]
set corner_east [expr {[$wmem_box xMin] - $halo - $margin}]
if {$channel_top <= $channel_floor || $corner_top <= $corner_floor} {
  utl::error FLW 44 "no tmem channel or no corner above tmem"
}
set stretch [expr {double($corner_top - $corner_floor) / ($channel_top - $channel_floor)}]
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![[$inst getMaster] isCore] || [string match u_core.u_tmem_slice.* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $column_east && $y >= $channel_floor && $y < $channel_top} {
    set master [$inst getMaster]
    set new_x [expr {min($x, $corner_east - [$master getWidth])}]
    set new_y [expr {min(int($corner_floor + ($channel_top - $y) * $stretch), $corner_top - [$master getHeight])}]
    $inst setLocation $new_x $new_y
    incr lifted
  }
}
puts "CHANNEL $lifted other cells moved from the tmem channel to the corner above tmem"

save_stage 4_gpl
