source flow/setup.tcl

# SETTINGS
foreach name {STAGE ROUTED CORR_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 160 "correlate: $name is not set"
  }
}
set stage $::env(STAGE)
set routed $::env(ROUTED)
if {$stage ni {5_place 6_cts 7_grt}} {
  utl::error FLW 161 "correlate: STAGE must be 5_place, 6_cts or 7_grt, not $stage"
}
foreach name [list $stage $routed] {
  if {![file exists $flow_dir/$name.odb]} {
    utl::error FLW 162 "correlate: $flow_dir/$name.odb not found"
  }
}
set setup_count [expr {[info exists ::env(CORR_ENDPOINTS)] ? $::env(CORR_ENDPOINTS) : 50}]
if {![string is integer -strict $setup_count] || $setup_count < 1} {
  utl::error FLW 170 "correlate: CORR_ENDPOINTS must be a positive whole number, not $setup_count"
}
set hold_count 20
set path_count 20
set net_rows 20
set pass [expr {[info exists ::env(CORR_PASS)] ? $::env(CORR_PASS) : "extracted"}]
if {$pass ni {extracted estimated}} {
  utl::error FLW 169 "correlate: CORR_PASS must be extracted or estimated, not $pass"
}
set records $flow_dir/reports/correlate_$stage
if {$pass eq "extracted"} {
  file delete $::env(CORR_OUT)
}

# OUTPUT CLOCKS
# Both corners are loaded, and with both, paths into and out of the generated output clocks read
# wrong (flow/setup.tcl, LIBERTY), so they are left out here. flow/stage_timing.tcl times them at
# each corner alone.
proc leave_out_output_clocks {} {
  source flow/output_clock_paths.sdc
}

# TIMING QUERIES
# Values are copied out of the path ends at once, because a later timing query frees them and a
# read of a freed path end crashes the timer.
proc worst_endpoints {min_max scene count} {
  set ends [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set rows {}
  foreach end $ends {
    set points [get_property $end points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    lappend rows [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
      [get_property [lindex $points end] arrival] [lindex $pins 0] \
      [get_property [lindex $points 0] arrival] $pins]
  }
  set seen {}
  set worst {}
  foreach row [lsort -real -index 1 $rows] {
    if {![dict exists $seen [lindex $row 0]]} {
      dict set seen [lindex $row 0] 1
      lappend worst $row
    }
  }
  return [lrange $worst 0 [expr {$count - 1}]]
}

# The worst path to one endpoint over all path groups, or why there is none.
proc endpoint_timing {min_max scene name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return [list $name missing]
  }
  set ends [find_timing_paths -to $pin -path_delay $min_max -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set points [get_property $end points]
    lappend rows [list $name [get_property $end slack] [get_property [lindex $points end] arrival] \
      [get_full_name [get_property [lindex $points 0] pin]] [get_property [lindex $points 0] arrival]]
  }
  if {[llength $rows] == 0} {
    return [list $name unconstrained]
  }
  return [lindex [lsort -real -index 1 $rows] 0]
}

# Fanout, a checksum of the pin names, and wire and pin capacitance (fF) of one net at the slow
# corner. Antenna diodes count in neither, so a net that only gained diodes keeps its pins.
proc net_values {net} {
  set scene [sta::find_scene slow]
  set fanout 0
  set pins {}
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$db_net getBTerms] {
    lappend pins [$bterm getName]
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  return [list $fanout [zlib crc32 [join [lsort $pins] " "]] \
    [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}] \
    [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]]
}

proc write_record {file lines} {
  set out [open $file.part w]
  foreach line $lines {
    puts $out $line
  }
  close $out
  file rename -force $file.part $file
}

proc records_of {lines kind} {
  lmap line $lines {
    if {[lindex $line 0] ne $kind} {
      continue
    }
    lrange $line 1 end
  }
}

proc read_record {file} {
  if {![file exists $file]} {
    utl::error FLW 163 "correlate: $file was not written"
  }
  set in [open $file]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  return $lines
}

# EXTRACTED PASS
# The routed stage, timed on the extraction as sign-off times it, picks the endpoints and nets.
if {$pass eq "extracted"} {
  set start_time [clock seconds]
  load_stage $routed

  # A database without routed wires would pass with every net at pin capacitance.
  set net_count 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr net_count
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0.01 * $net_count} {
    utl::error FLW 171 "correlate: $unrouted of $net_count nets in $routed.odb have no routed wire"
  }

  set ::clock_tree_built 1
  read_constraints $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  leave_out_output_clocks
  read_extracted correlate_$routed
  set lines [list [list time extraction [expr {[clock seconds] - $start_time}]]]

  # SPEF COVERAGE
  # read_spef drops the parasitics of every net that its file does not name, so such a net is timed
  # with its pin capacitance alone. Each driver left without parasitics is listed, with the reason
  # where its net has loads.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set report [split [string trim $annotation] "\n"]
  if {![regexp {^Found ([0-9]+) unannotated drivers\.$} [lindex $report 0] -> unannotated]} {
    utl::error FLW 164 "correlate: unexpected annotation report line '[lindex $report 0]'"
  }
  set partial_line [lindex $report [expr {$unannotated + 1}]]
  if {![regexp {^Found ([0-9]+) partially unannotated drivers\.$} $partial_line -> partial]} {
    utl::error FLW 165 "correlate: unexpected annotation report line '$partial_line'"
  }
  set no_net 0
  set no_load 0
  foreach line [lrange $report 1 $unannotated] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      utl::error FLW 166 "correlate: unannotated driver '[string trim $line]' not found"
    }
    set net [expr {[sta::Pin_is_top_level_port $pin] ? [sta::find_net [get_full_name $pin]] : [sta::Pin_net $pin]}]
    if {$net eq "NULL" || $net eq ""} {
      incr no_net
      continue
    }
    lassign [net_values $net] fanout
    if {$fanout == 0} {
      incr no_load
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set reason [expr {[$db_net getWire] eq "NULL" ? "no routed wire" : "routed, not in the extraction"}]
    lappend lines [list uncovered [get_full_name $net] $fanout $reason]
  }
  foreach line [lrange $report [expr {$unannotated + 2}] end] {
    lappend lines [list partial [string trim $line]]
  }
  lappend lines [list coverage $unannotated $no_net $no_load $partial]

  # ENDPOINTS
  set setup [worst_endpoints max slow $setup_count]
  set hold [worst_endpoints min fast $hold_count]
  set worst_paths [lrange $setup 0 [expr {$path_count - 1}]]
  foreach row $setup {
    lappend lines [list setup {*}[lrange $row 0 4]]
  }
  foreach row $hold {
    lappend lines [list hold {*}[lrange $row 0 4]]
  }

  # NETS OF THE WORST PATHS
  set scene [sta::find_scene slow]
  set nets {}
  foreach row $worst_paths {
    foreach name [lindex $row 5] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || ![sta::Pin_is_driver $pin]} {
        continue
      }
      set net [expr {[sta::Pin_is_top_level_port $pin] ? [sta::find_net $name] : [sta::Pin_net $pin]}]
      if {$net eq "NULL" || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      dict set nets [get_full_name $net] [list $net [sta::parasitics_annotated $pin $scene]]
    }
  }
  dict for {name entry} $nets {
    lassign $entry net annotated
    lappend lines [list net $name {*}[net_values $net] $annotated]
  }
  report_worst_slack -max
  report_worst_slack -min
  lappend lines [list time pass [expr {[clock seconds] - $start_time}]]
  write_record ${records}_extracted.txt $lines

  # ESTIMATE PASS
  # A database holds one block, so the estimate stage is timed by a second run of this script.
  set start_time [clock seconds]
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set ::env(CORR_PASS) estimated
  file delete ${records}_estimated.txt
  if {[catch {exec $openroad -no_init -threads $threads -exit [info script] >& ${records}_estimated.log}]} {
    puts [exec tail -n 30 ${records}_estimated.log]
    utl::error FLW 167 "correlate: the $stage pass failed (${records}_estimated.log)"
  }
  unset ::env(CORR_PASS)
  set estimate_time [expr {[clock seconds] - $start_time}]
}

# ESTIMATED PASS
# Each stage estimates as it did when it ran: placement wires for 5_place and 6_cts, with ideal
# clocks before the tree; for 7_grt the global routes that the database keeps as guides, which
# reproduce the stage's own closing report, so global routing is not run again.
if {$pass eq "estimated"} {
  set start_time [clock seconds]
  load_stage $stage
  if {$stage ne "5_place"} {
    set ::clock_tree_built 1
  }
  read_constraints $sdc_dir/func.sdc
  leave_out_output_clocks
  if {$stage eq "5_place"} {
    set method "placement estimate, ideal clocks"
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    if {$stage eq "6_cts"} {
      set method "placement estimate, propagated clocks"
      estimate_parasitics -placement
    } else {
      set guided 0
      foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]] > 0} {
          incr guided
        }
      }
      if {$guided == 0} {
        utl::error FLW 168 "correlate: $stage.odb keeps no global routes"
      }
      set method "global routes stored as guides on $guided nets, propagated clocks"
      estimate_parasitics -global_routing
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  set lines [list [list method $method]]
  lappend lines [list own setup {*}[lrange [lindex [worst_endpoints max slow 1] 0] 0 1]]
  lappend lines [list own hold {*}[lrange [lindex [worst_endpoints min fast 1] 0] 0 1]]

  set setup {}
  set hold {}
  set nets {}
  foreach line [read_record ${records}_extracted.txt] {
    switch [lindex $line 0] {
      setup {lappend setup [endpoint_timing max slow [lindex $line 1]]}
      hold {lappend hold [endpoint_timing min fast [lindex $line 1]]}
      net {lappend nets [lindex $line 1]}
    }
  }
  foreach row $setup {
    lappend lines [list setup {*}[lrange $row 0 4]]
  }
  foreach row $hold {
    lappend lines [list hold {*}[lrange $row 0 4]]
  }
  foreach name $nets {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      lappend lines [list net $name missing]
    } else {
      lappend lines [list net $name {*}[net_values $net]]
    }
  }
  lappend lines [list time pass [expr {[clock seconds] - $start_time}]]
  write_record ${records}_estimated.txt $lines
  exit
}

# TABLES
# Gaps are estimated less extracted, so a positive slack gap is an estimate that was too hopeful.
# The data delay runs from the path's start point (a register output or an input port) to the
# endpoint, so it holds no clock latency.
set extracted [read_record ${records}_extracted.txt]
set estimated [read_record ${records}_estimated.txt]
set estimate [dict create]
foreach line $estimated {
  switch [lindex $line 0] {
    setup - hold - net {dict set estimate [lindex $line 0] [lindex $line 1] [lrange $line 2 end]}
    own {dict set estimate own [lindex $line 1] [lrange $line 2 end]}
    method {set method [lindex $line 1]}
    time {set estimate_pass_time [lindex $line 2]}
  }
}

proc number {value format} {
  if {[string is double -strict $value]} {
    return [format $format $value]
  }
  return "-"
}

set out [open $::env(CORR_OUT) w]
puts $out "Estimated timing of $stage against the extraction of $routed"
puts $out "Estimate: $method"
puts $out "Extraction: [file join $flow_dir correlate_$routed.spef], the kit's rules, capacitance scaled as in sign-off"
puts $out "Endpoints: the $setup_count worst setup endpoints at the slow corner and the $hold_count worst hold endpoints"
puts $out "at the fast corner of $routed on its extraction, functional constraints; times in ns"
if {$stage eq "5_place"} {
  puts $out "Clocks are ideal before the tree, so the slack and arrival gaps also hold the whole clock tree"
  puts $out "(latency, skew, the early macro clocks) and may compare other clock edges. The data delay runs"
  puts $out "from the start point and holds no clock: its gap is the part that the wires and later repair own."
}

foreach check {setup hold} {
  set rows {}
  set missing {}
  set unconstrained {}
  foreach line $extracted {
    if {[lindex $line 0] ne $check} {
      continue
    }
    lassign $line - name slack arrival start start_arrival
    set other [dict get $estimate $check $name]
    if {[lindex $other 0] eq "missing"} {
      lappend missing $name
      continue
    }
    if {[lindex $other 0] eq "unconstrained"} {
      lappend unconstrained $name
      continue
    }
    lassign $other est_slack est_arrival est_start est_start_arrival
    set same [expr {$est_start eq $start ? "same" : "other"}]
    lappend rows [list $name $est_slack $slack [expr {$est_slack - $slack}] $est_arrival $arrival \
      [expr {$est_arrival - $est_start_arrival}] [expr {$arrival - $start_arrival}] $same]
  }
  set width [tcl::mathfunc::max 8 {*}[lmap row $rows {string length [lindex $row 0]}]]
  puts $out ""
  puts $out "[string toupper $check] ENDPOINTS"
  puts $out [format "%-${width}s %9s %9s %8s %9s %9s %9s %9s %6s" endpoint "est slack" "ext slack" gap \
    "est arr" "ext arr" "est data" "ext data" start]
  foreach row $rows {
    lassign $row name est_slack slack gap est_arrival arrival est_delay delay same
    puts $out [format "%-${width}s %9.3f %9.3f %8.3f %9.3f %9.3f %9.3f %9.3f %6s" $name $est_slack $slack $gap \
      $est_arrival $arrival $est_delay $delay $same]
  }
  lassign [dict get $estimate own $check] own_name own_slack
  lassign [lindex [records_of $extracted $check] 0] worst_name worst_slack
  puts $out [format "%s worst: estimated %.3f (%s), extracted %.3f (%s)" $check $own_slack $own_name $worst_slack $worst_name]
  if {[llength $rows] > 0} {
    set gaps [lmap row $rows {lindex $row 3}]
    set delay_gaps [lmap row $rows {expr {[lindex $row 6] - [lindex $row 7]}}]
    set other_starts [llength [lsearch -all -index 8 $rows other]]
    set set_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    set mean_abs [expr {[tcl::mathop::+ {*}[lmap gap $gaps {expr {abs($gap)}}]] / [llength $gaps]}]
    puts $out [format "%s gap over %d endpoints: mean %.3f, mean absolute %.3f, max %.3f, min %.3f; worst estimated slack of these %.3f" \
      $check [llength $gaps] $mean $mean_abs [tcl::mathfunc::max {*}$gaps] [tcl::mathfunc::min {*}$gaps] $set_worst]
    puts $out [format "%s data delay gap: mean %.3f, max %.3f, min %.3f; %d endpoints have their worst path from another start point" \
      $check [expr {[tcl::mathop::+ {*}$delay_gaps] / [llength $delay_gaps]}] \
      [tcl::mathfunc::max {*}$delay_gaps] [tcl::mathfunc::min {*}$delay_gaps] $other_starts]
  }
  puts $out "$check endpoints not in $stage: [llength $missing]"
  foreach name $missing {
    puts $out "  $name"
  }
  puts $out "$check endpoints with no timed path in $stage: [llength $unconstrained]"
  foreach name $unconstrained {
    puts $out "  $name"
  }
}

# Nets are ranked by how far the estimate is from the extraction, either way. Nets under 5 fF on
# both sides (about 30 um) are left out of the ranking, because a via or a pin offset sets their
# ratio and moves a delay by a few ps at most. A net whose pins changed after the stage is no
# like-for-like comparison and is listed apart.
set net_floor 5.0
set rows {}
set changed {}
set missing {}
set unextracted {}
set sum_estimated 0.0
set sum_extracted 0.0
foreach line $extracted {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  lassign $line - name fanout pins wire pin annotated
  set other [dict get $estimate net $name]
  if {[lindex $other 0] eq "missing"} {
    lappend missing $name
    continue
  }
  lassign $other est_fanout est_pins est_wire
  if {!$annotated} {
    lappend unextracted [list $name $fanout $est_wire]
    continue
  }
  set ratio [expr {$wire > 0 ? $est_wire / $wire : "-"}]
  if {$est_pins != $pins} {
    lappend changed [list $name $est_fanout $fanout $est_wire $wire $ratio]
    continue
  }
  set sum_estimated [expr {$sum_estimated + $est_wire}]
  set sum_extracted [expr {$sum_extracted + $wire}]
  set distance [expr {$wire > 0 && $est_wire > 0 ? abs(log($est_wire / $wire)) : 1e9}]
  lappend rows [list $name $fanout $est_wire $wire $ratio $distance]
}
set rows [lsort -real -decreasing -index 5 $rows]
set ranked [lmap row $rows {
  if {max([lindex $row 2], [lindex $row 3]) < $net_floor} {
    continue
  }
  set row
}]
set names [lmap row [concat $rows $changed] {lindex $row 0}]
set width [tcl::mathfunc::max 4 {*}[lmap name $names {string length $name}]]
puts $out ""
puts $out "NETS OF THE $path_count WORST SETUP PATHS (wire capacitance at the slow corner, fF; ratio estimated/extracted;"
puts $out "ranked by distance of the ratio from 1 among the nets of $net_floor fF or more on either side)"
puts $out [format "%-${width}s %6s %9s %9s %8s %7s" net fanout "est wire" "ext wire" "est-ext" ratio]
foreach row [lrange $ranked 0 [expr {$net_rows - 1}]] {
  lassign $row name fanout est_wire wire ratio
  puts $out [format "%-${width}s %6d %9.2f %9.2f %8.2f %7s" $name $fanout $est_wire $wire \
    [expr {$est_wire - $wire}] [number $ratio %.3f]]
}
set ratios [lmap row $rows {
  if {![string is double -strict [lindex $row 4]]} {
    continue
  }
  lindex $row 4
}]
if {[llength $ratios] > 0} {
  set sorted [lsort -real $ratios]
  puts $out [format "nets with unchanged pins: %d (%d under %.0f fF); ratio median %.3f, min %.3f, max %.3f; total wire estimated %.1f fF, extracted %.1f fF, ratio %.3f" \
    [llength $rows] [expr {[llength $rows] - [llength $ranked]}] $net_floor \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end] \
    $sum_estimated $sum_extracted [expr {$sum_extracted > 0 ? $sum_estimated / $sum_extracted : 0}]]
}
puts $out "nets whose pins changed after $stage (fanout estimated/extracted): [llength $changed]"
foreach row $changed {
  lassign $row name est_fanout fanout est_wire wire ratio
  puts $out [format "  %-${width}s %6s %9.2f %9.2f %8.2f %7s" $name $est_fanout/$fanout $est_wire $wire \
    [expr {$est_wire - $wire}] [number $ratio %.3f]]
}
puts $out "nets not in $stage: [llength $missing]"
foreach name $missing {
  puts $out "  $name"
}
puts $out "nets without extracted parasitics, timed on pin capacitance alone: [llength $unextracted]"
foreach entry $unextracted {
  lassign $entry name fanout est_wire
  puts $out [format "  %s (fanout %d, estimated wire %.2f fF)" $name $fanout $est_wire]
}

# Coverage of the whole extraction
set uncovered [records_of $extracted uncovered]
set partial [lmap entry [records_of $extracted partial] {lindex $entry 0}]
lassign [lindex [records_of $extracted coverage] 0] unannotated no_net no_load partial_count
puts $out ""
puts $out "EXTRACTION COVERAGE"
puts $out "drivers without parasitics: $unannotated ($no_net drive no net, $no_load drive no load, [llength $uncovered] drive loads)"
puts $out "drivers with partial parasitics: $partial_count"
foreach entry $uncovered {
  lassign $entry name fanout reason
  puts $out "  $name (fanout $fanout, $reason)"
}
foreach name $partial {
  puts $out "  partial: $name"
}

set extraction_time [dict get [concat {*}[records_of $extracted time]] extraction]
set extraction_pass_time [dict get [concat {*}[records_of $extracted time]] pass]
puts $out ""
puts $out "run time: $routed pass $extraction_pass_time s ($extraction_time s to load and extract), $stage pass $estimate_time s ($estimate_pass_time s after start-up)"
close $out
puts "CORRELATE $stage against $routed written to $::env(CORR_OUT)"
