# PATH GAP: the worst extracted setup paths, point by point, against the same paths on estimates
# Run at the slow corner alone (CORNERS=slow), in two passes:
#   PASS=extracted: ROUTED's database (default 8_route) with the slow corner's extraction that
#     flow/correlate.tcl wrote (correlate_ROUTED_slow.spef); writes the worst path of each of the
#     COUNT (default 60) worst endpoint registers to OUT.
#   PASS=estimated: STAGE's database (default 7_grt) on its global routes, with every layer's
#     wire values times WIRE_FACTOR (default 1.0); times the same paths (PATHS, the first pass's
#     OUT) through the same pins and writes them to OUT.
# Each line: the path's number, the pin, its arrival, its slew and, for a driver, the wire and pin
# capacitance of its net (fF). flow/path_gap.py compares the two files.
source flow/setup.tcl
foreach name {PASS OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 180 "path_gap: $name is not set"
  }
}
set pass $::env(PASS)
if {$pass ni {extracted estimated}} {
  utl::error FLW 181 "path_gap: PASS must be extracted or estimated, not $pass"
}
if {$::flow_corners ne "slow"} {
  utl::error FLW 182 "path_gap runs with CORNERS=slow, not '$::flow_corners'"
}
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "8_route"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_grt"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 60}]
set factor [expr {[info exists ::env(WIRE_FACTOR)] ? $::env(WIRE_FACTOR) : 1.0}]

proc timing_setup {name} {
  load_stage $name
  set ::clock_tree_built 1
  read_constraints $::sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  source flow/output_clock_paths.sdc
}

set out [open $::env(OUT).part w]
set scene [sta::find_scene slow]
proc dump {end tag} {
  global out scene
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set net [$pin net]
    set wire 0
    set load 0
    if {$net ne "NULL" && [$pin is_driver]} {
      set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
      set load [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]
    }
    puts $out [list $tag [get_full_name $pin] [get_property $point arrival] \
      [get_property $pin slew_max] $wire $load]
  }
  puts $out [list END $tag [get_property $end slack]]
}

if {$pass eq "extracted"} {
  set spef $flow_dir/correlate_${routed}_slow.spef
  if {![file exists $spef]} {
    utl::error FLW 183 "path_gap: $spef not found (flow/correlate.tcl writes it)"
  }
  timing_setup $routed
  read_spef -corner slow $spef
  set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count [expr {$count * 8}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set written 0
  set seen {}
  foreach end $ends {
    set register [lindex [split [get_full_name [get_property $end endpoint]] /] 0]
    if {[dict exists $seen $register]} {
      continue
    }
    dict set seen $register 1
    dump $end $written
    incr written
    if {$written >= $count} {
      break
    }
  }
} else {
  if {![info exists ::env(PATHS)] || ![file exists $::env(PATHS)]} {
    utl::error FLW 184 "path_gap: PATHS, the extracted pass's file, is not set or not found"
  }
  timing_setup $stage
  dict for {corner scale} $::corner_scale {
    dict for {layer capacitance} $::wire_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$::wire_resistance * $factor}] \
        -capacitance [expr {$capacitance * $scale * $factor}]
    }
  }
  estimate_parasitics -global_routing
  set in [open $::env(PATHS)]
  set pins {}
  set written 0
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] ne "END"} {
      lappend pins [lindex $line 1]
      continue
    }
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      if {[regexp {/(X|Y|Q|Q_N)$} $pin]} {
        lappend through -through [get_pins $pin]
      }
    }
    set ends [find_timing_paths -path_delay max -scenes $scene -from [get_pins [lindex $pins 0]] \
      {*}$through -to [get_pins [lindex $pins end]] -group_path_count 1]
    if {[llength $ends] == 0} {
      utl::error FLW 185 "path_gap: no path through the pins of path [lindex $line 1]"
    }
    dump [lindex $ends 0] [lindex $line 1]
    incr written
    set pins {}
  }
  close $in
}
close $out
file rename -force $::env(OUT).part $::env(OUT)
puts "PATH GAP $pass: $written paths written to $::env(OUT)"
