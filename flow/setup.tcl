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
# push them out of the channel, away from the registers they serve.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "FENCES $joined added cells joined their channel's group"
}
