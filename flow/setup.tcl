set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $flow_dir/reports

set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}

# LIBERTY
define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which
# stops repair_design (RSZ-0169). Run-time copies take 0.064 pF, the end of the pin's load tables.
file mkdir $flow_dir/lib
foreach macro $macros {
  foreach corner {slow_1p08V_125C fast_1p32V_m55C} {
    set source [open $platform/lib/${macro}_$corner.lib]
    set text [read $source]
    close $source
    regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
    set copy [open $flow_dir/lib/${macro}_$corner.lib.[pid] w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $flow_dir/lib/${macro}_$corner.lib.[pid] $flow_dir/lib/${macro}_$corner.lib
    read_liberty -corner [lindex [split $corner _] 0] $flow_dir/lib/${macro}_$corner.lib
  }
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
}

# CONSTRAINTS
# Reads one mode's SDC and stops on any warning (an object that matches nothing), and on any
# unconstrained endpoint, unclocked register, clash of clocks, loop or bad generated clock. Scan
# data and enable pins left open until the chains are stitched, and ports that carry a forwarded
# clock, are the only endpoints let through.
# Missing port delays are left to the sign-off's port budgets.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    utl::error FLW 1 "constraints $sdc not found"
  }
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {\[(WARNING|ERROR) } $messages]} {
    utl::error FLW 2 "reading $sdc gave warnings"
  }
  tee -quiet -variable findings {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set open_scan_pins 0
  set problems {}
  foreach line [split $findings "\n"] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?[.]$} $item]} {
      continue
    }
    # a forwarded clock's port is timed against its own generated clock
    if {$item in $clock_sources} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    if {[regexp {/(SCD|SCE)$} $item] && [llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr open_scan_pins
      continue
    }
    lappend problems $line
  }
  puts "CONSTRAINTS $sdc: $open_scan_pins open scan pins, [llength $problems] other findings"
  if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 49] "\n"]
    utl::error FLW 3 "check_setup found problems in $sdc"
  }
}

# FENCES
# Cells added after global placement (tree, repair and tie cells) join no group, so those that stand
# inside a channel fence join its group before each legalization; otherwise the legalizer would
# push them out of the channel, away from the registers they serve. Repair also drops buffers over
# a bank macro or beside one in the west I/O gap, on nets that cross the column on Metal5. No row
# within reach lies outside the fences there, so each goes to the nearest point of the nearest
# channel and joins it.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  set column_east 0
  set bottom ""
  set top_channel 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
      set column_east [expr {max($column_east, [$box xMax])}]
      set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
      set top_channel [expr {max($top_channel, [$box yMax])}]
    }
  }
  if {[llength $fences] == 0} {
    puts "FENCES none"
    return
  }
  set top $top_channel
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $top_channel} {
      set top [[$inst getBBox] yMax]
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set distance 0
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set nearest $fence
        set distance 0
        break
      }
      if {$x < $column_east && $y >= $bottom && $y < $top} {
        set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 : 0)}]
        if {$nearest eq "" || $dx + $dy < $distance} {
          set nearest $fence
          set distance [expr {$dx + $dy}]
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest x0 y0 x1 y1 group
    if {$distance > 0} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {min(max($x, $x0 + 2000), $x1 - 2000 - $width)}] \
        [expr {min(max($y, $y0 + 2000), $y1 - 2000 - $height)}]
      incr moved
    }
    $group addInst $inst
    incr joined
  }
  puts "FENCES $joined added cells joined their channel's group, $moved of them moved in from beside it"
}

# Repair on global routes legalizes its new cells at once, before join_fences can run, and a buffer
# that it drops deep in a channel then has no row within reach (DPL-0036). The fences are lifted
# around such repair and put back with the same members afterwards.
proc lift_fences {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set names {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend names [$inst getName]
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $names]
    odb::dbRegion_destroy $region
  }
  puts "FENCES [llength $saved] lifted"
  return $saved
}

proc restore_fences {saved} {
  set block [ord::get_db_block]
  foreach fence $saved {
    lassign $fence name x0 y0 x1 y1 names
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach member $names {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  join_fences
}

# CLOCK FANOUT
# Loads of a clock net beyond the kit's fanout of 8 are split by place into groups of at most 8,
# each behind a buffer of its own, so every load keeps the same depth.
proc x_of {iterm} {
  return [lindex [[$iterm getInst] getLocation] 0]
}

proc by_x {first second} {
  return [expr {[x_of $first] - [x_of $second]}]
}

proc split_clock_fanout {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    if {[llength $loads] > 64} {
      utl::error FLW 50 "clock net [$net getName] has [llength $loads] loads"
    }
    set loads [lsort -command by_x $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set index [incr ::clock_splits]
      set branch [odb::dbNet_create $block ${prefix}_split_net_$index]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      set members [lrange $loads $first [expr {$first + $size - 1}]]
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_split_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    puts "CLOCK FANOUT [$net getName]: [llength $loads] loads split behind $groups buffers"
  }
  global_connect
}
