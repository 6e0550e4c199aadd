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
# CORNERS=slow or CORNERS=fast loads one corner alone, for timing reports: with both corners loaded,
# OpenSTA takes the fast corner's latency for the generated output clocks (out_clk, out_stb) from
# the slow one at their divider, so paths into and out of those clocks read wrong in a session
# with both.
set ::flow_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$::flow_corners
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach corner $::flow_corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $platform/lib/$library.lib
  }
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which
# stops repair_design (RSZ-0169). Run-time copies take 0.064 pF, the end of the pin's load tables.
file mkdir $flow_dir/lib
foreach macro $macros {
  foreach corner $::flow_corners {
    set view ${macro}_[dict get $macro_corners $corner]
    set source [open $platform/lib/$view.lib]
    set text [read $source]
    close $source
    regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
    set copy [open $flow_dir/lib/$view.lib.[pid] w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $flow_dir/lib/$view.lib.[pid] $flow_dir/lib/$view.lib
    read_liberty -corner $corner $flow_dir/lib/$view.lib
  }
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  set_wire_values
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# WIRE VALUES
# Per-length values of the kit's extraction rules (IHP_rcx_patterns.rules), fitted by
# scripts/wire_fit.py on the 20,702 routed nets of route-2 that are 50 um or longer. Sign-off
# scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The platform's
# own table takes five times this resistance and a tenth of the via resistance.
set ::wire_resistance 4.4e-4
set ::via_resistance 0.020
set ::wire_capacitance {Metal1 1.44e-4 Metal2 1.44e-4 Metal3 1.70e-4 Metal4 1.70e-4 Metal5 1.91e-4}
set ::corner_scale [dict filter {slow 1.12 fast 0.88} script {corner scale} {expr {$corner in $::flow_corners}}]

proc set_wire_values {} {
  dict for {corner scale} $::corner_scale {
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance $::wire_resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance $::via_resistance
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -corner $corner -clock -layers {Metal2 Metal3 Metal4 Metal5}
  }
}

# SIGNAL WIRES ON PLACEMENT ESTIMATES
# Placement and clock tree estimates gave the large nets about two thirds of their extracted
# capacitance (route-10's stages against its routing: total ratio 0.66 and 0.68, flow/correlate.tcl),
# so the setup repair on placement estimates takes signal wires at 1.5 times their per-length
# values; clock wires and hold repair keep the plain values.
proc set_signal_wire_factor {factor {estimate placement}} {
  dict for {corner scale} $::corner_scale {
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$::wire_resistance * $factor}] \
        -capacitance [expr {$capacitance * $scale * $factor}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance $::wire_resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
  }
  estimate_parasitics -$estimate
  puts "SIGNAL WIRES x$factor ($estimate)"
}

# WIRES ON GLOBAL ROUTES
# Estimates on global routes take each segment's layer values, so the factor scales every layer
# (signal and clock wires alike); 1.0 restores the plain values.
proc set_grt_wire_factor {factor} {
  dict for {corner scale} $::corner_scale {
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$::wire_resistance * $factor}] \
        -capacitance [expr {$capacitance * $scale * $factor}]
    }
  }
  estimate_parasitics -global_routing
  puts "GRT WIRES x$factor"
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
}

# EXTRACTED WIRES
# The routed wires are extracted as sign-off extracts them: the kit's rules, the technology's via
# resistances, and every capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
# The extraction runs on a copy of the database in a session of its own (flow/extract.tcl):
# extract_parasitics re-encodes the wires that it reads, and detailed routing after the ECO stops on
# them (DRT-1010).
proc read_extracted {name} {
  set copy $::flow_dir/${name}_extract.odb
  write_db $copy
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  file delete $::flow_dir/$name.spef
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$::flow_dir/$name.spef THREADS=$threads \
    $openroad -no_init -exit flow/extract.tcl > $::flow_dir/logs/extract_$name.log 2>@1
  file delete $copy
  if {![file exists $::flow_dir/$name.spef]} {
    utl::error FLW 192 "extraction of $name wrote no SPEF (logs/extract_$name.log)"
  }
  set source [open $::flow_dir/$name.spef]
  set text [read $source]
  close $source
  dict for {corner scale} $::corner_scale {
    set copy [open $::flow_dir/${name}_$corner.spef w]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 95 "no capacitance unit to scale in $name.spef"
    }
    puts -nonewline $copy $scaled
    close $copy
    read_spef -corner $corner $::flow_dir/${name}_$corner.spef
  }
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

# A cell that reaches past its fence leaves the fence's group, and the count is returned.
proc release_outside_fences {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] \
              || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
          $group removeInst $inst
          incr released
        }
      }
    }
  }
  return $released
}

# CLOCK TREE CELLS
# The cells that the tree builder adds carry a property, so that later stages find them by it and
# not by the names that the builder gives them.
proc mark_clock_tree {before} {
  set marked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before $inst]} {
      odb::dbBoolProperty_create $inst clock_tree 1
      incr marked
    }
  }
  puts "CLOCK TREE $marked cells added by the tree builder"
}
proc instance_set {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found $inst 1
  }
  return $found
}
proc clock_tree_cell {inst} {
  return [expr {[odb::dbBoolProperty_find $inst clock_tree] ne "NULL"}]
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

# LONG CLOCK WIRES
# The tree builder takes the clock gates as sinks and drove them over wires of 2 to 5 mm in
# route-2: one buffer fed the gates of banks 3 to 7, each deep in its own channel, whose only way
# out is its east end, and the root fed the wmem gate 1.8 mm away. Those gated branches came 1.2 to
# 2.5 ns late at the slow corner. Here, on the nets above the gates, a tree buffer that stands in a
# channel and drives anything outside it moves to the channel's mouth; the loads in a channel get a
# buffer of their own at its mouth; and a chain of buffers, one each max_length um, brings every load
# nearer than that to its driver.
proc channel_of {fences x y} {
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 + $::channel_pin_reach} {
      return $fence
    }
  }
  return ""
}

# A macro's pins stand on its bottom edge, the top edge of the channel below.
set ::channel_pin_reach 5000

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock net reaches a clock gate through buffers and inverters: only the tree above the
# gates is treated, since the register trees below them were built whole by the tree builder.
proc feeds_clock_gate {net} {
  set name [$net getName]
  if {[dict exists $::clock_gate_nets $name]} {
    return [dict get $::clock_gate_nets $name]
  }
  dict set ::clock_gate_nets $name 0
  set result 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set result 1
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [feeds_clock_gate [$output getNet]]} {
          set result 1
        }
      }
    }
  }
  dict set ::clock_gate_nets $name $result
  return $result
}

# Puts a buffer at point between net and loads, on a clock net of its own.
proc clock_wire_buffer {block master prefix net loads point} {
  set index [incr ::clock_wire_buffers]
  set branch [odb::dbNet_create $block ${prefix}_wire_net_$index]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $master ${prefix}_wire_$index]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm X] connect $branch
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_long_clock_wires {prefix max_length} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {int($max_length * $dbu)}]
  set fences {}
  set column_east 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set column_east [expr {max($column_east, [$box xMax])}]
    }
  }
  if {[llength $fences] == 0} {
    utl::error FLW 90 "no channel fences to route the clock round"
  }
  # The column spans from its lowest channel to the top of its highest macro.
  set column_bottom [lindex [lsort -integer [lmap fence $fences {lindex $fence 1}]] 0]
  set column_top 0
  set core_west [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $core_west} {
      set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    }
  }
  set ::clock_column [list $column_east $column_bottom $column_top]
  set mouth [expr {$column_east + 20 * $dbu}]
  set ::clock_gate_nets [dict create]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || ![feeds_clock_gate $net]} {
      continue
    }
    lappend nets [list $net $driver $loads]
  }

  # The tree builder moves clock gates towards their registers and puts its buffers anywhere. A
  # gate of no channel that lands in the column, and a tree buffer there that drives anything
  # outside its own channel, move to the column's east edge, before any wire is measured: a way out
  # of a channel runs through its mouth, not over the macros.
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"
        && [in_clock_column {*}[centre_of $inst]]} {
      $inst setLocation $mouth [lindex [$inst getLocation] 1]
      incr moved
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set moved_now 0
    foreach entry $nets {
      lassign $entry net driver loads
      set source [$driver getInst]
      lassign [centre_of $source] x y
      if {![clock_tree_cell $source] || ![in_clock_column $x $y]} {
        continue
      }
      set source_channel [channel_of $fences $x $y]
      foreach iterm $loads {
        if {$source_channel eq "" || [channel_of $fences {*}[centre_of $iterm]] ne $source_channel} {
          $source setLocation $mouth [lindex [$source getLocation] 1]
          incr moved_now
          break
        }
      }
    }
    incr moved $moved_now
    if {$moved_now == 0} {
      break
    }
  }

  set added 0
  foreach entry $nets {
    lassign $entry net driver loads
    set source [$driver getInst]
    lassign [centre_of $source] dx dy
    set source_channel [channel_of $fences $dx $dy]
    set before $added
    # One buffer at the mouth of each channel drives the net's loads in that channel.
    set by_channel [dict create]
    set far {}
    foreach iterm $loads {
      lassign [centre_of $iterm] lx ly
      set channel [channel_of $fences $lx $ly]
      if {$channel ne "" && $channel ne $source_channel} {
        dict lappend by_channel $channel $iterm
      } elseif {$channel eq "" && [in_clock_column $lx $ly]} {
        dict lappend by_channel [list column $iterm] $iterm
      } else {
        lappend far $iterm
      }
    }
    dict for {channel members} $by_channel {
      set sum 0
      foreach iterm $members {
        incr sum [lindex [centre_of $iterm] 1]
      }
      set buffer [clock_wire_buffer $block $master $prefix $net $members \
        [list $mouth [expr {$sum / [llength $members]}]]]
      lappend far [$buffer findITerm A]
      incr added
    }
    # A chain of buffers brings each load within max_length of its driver, clear of the column.
    foreach iterm $far {
      lassign [centre_of $iterm] lx ly
      set points {}
      while {abs($dx - $lx) + abs($dy - $ly) > $step} {
        set length [expr {abs($dx - $lx) + abs($dy - $ly)}]
        set lx [expr {$lx + int(double($dx - $lx) * $step / $length)}]
        set ly [expr {$ly + int(double($dy - $ly) * $step / $length)}]
        if {[in_clock_column $lx $ly] && $source_channel eq ""} {
          set lx $mouth
        }
        lappend points [list $lx $ly]
      }
      set load $iterm
      foreach point $points {
        set buffer [clock_wire_buffer $block $master $prefix $net [list $load] $point]
        set load [$buffer findITerm A]
        incr added
      }
    }
    if {$added > $before} {
      puts "CLOCK WIRES [$net getName]: [expr {$added - $before}] buffers for [llength $loads] loads"
    }
  }
  global_connect
  puts "CLOCK WIRES $moved clock gates and tree buffers moved out of the column, $added buffers on long clock wires"
}

proc in_clock_column {x y} {
  lassign $::clock_column east bottom top
  return [expr {$x < $east && $y >= $bottom && $y < $top}]
}

# CLOCK GATE ENABLES IN THE REPAIRS BEFORE DETAILED ROUTING
# A clock gate's enable is timed against the gate's clock, taken near its branch's root and about
# 3.2 ns ahead of the registers that launch the enable, so a wire estimate's error falls whole on
# the enable's slack. Bank 0's gate enable from the MBIST controller read +0.70 ns on plain global
# routes, +0.08 ns with wires at 1.2 times and -0.016 ns extracted (route-17; +0.013 ns in
# route-16). The gates' clock pins take 0.3 ns more setup uncertainty than the constraints' 0.2 ns
# while the global routing stage repairs, and lose it before its reports.
proc gate_setup_margin {extra} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 190 "no clock gate found"
  }
  if {$extra > 0} {
    set_clock_uncertainty -setup [expr {0.2 + $extra}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
  puts "GATES [llength $pins] clock gates: setup uncertainty [expr {0.2 + $extra}] ns on their clock pins"
}

# Setup repair can string dozens of single buffers (rebuffer*) in a row on a side path, which then
# becomes the worst path: 2 to 4.5 ns of sg13g2_buf_1 chain in the trials on the repaired steering
# engine. Every buffer of such a chain that another one of them drives is taken out again. With no
# name remove_buffers would strip every buffer, the clock tree too, so it is called only with names.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend names $name
      }
    }
  }
  puts "REBUFFER CHAINS [llength $names] chained buffers removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
