set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(TIMING_DESIGN)
set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
file mkdir $reports

# SLOW CORNER
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# DESIGN
# A placed database gets wire estimates from placement, or the parasitics of a routed run when a
# SPEF is given. The synthesized netlist is timed with no wires at all.
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design icefisher
}
read_sdc constraints/$mode.sdc
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set wires "parasitics from $::env(TIMING_SPEF)"
} elseif {[file extension $design] eq ".odb"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement"
} else {
  set wires "no wires"
}

# SUMMARY AND WORST PATHS
set report $reports/timing_$mode.rpt
set file [open $report w]
puts $file "mode $mode, slow corner, $design, $wires"
foreach {side word} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $file [format "%s WNS %.3f ns, TNS %.3f ns" $word $worst $total]
}
close $file
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

# SRAM PATHS
# Every functional input pin of each macro and every register that A_DOUT feeds, with the worst
# setup path into it, for the own check against the 0.5 ns target. Only the functional mode counts.
# A pin tied to a constant has no path and is listed as such.
proc setup_rows {kind ends} {
  set rows {}
  set found [dict create]
  foreach path [find_timing_paths -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    dict set found $end [format "%s %s slack %.3f from %s" $kind $end [get_property $path slack] $start]
  }
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      lappend rows [dict get $found $name]
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend rows "$kind $name slack constant"
    } else {
      lappend rows "$kind $name slack unconstrained"
    }
  }
  return $rows
}

if {$mode eq "func"} {
  set rows {}
  foreach instance [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $instance]
    set inputs [get_pins [lmap port {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {string cat $name/$port}]]
    lappend rows {*}[setup_rows input $inputs]
    set registers [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]
    lappend rows {*}[setup_rows read $registers]
  }
  set file [open $report a]
  puts $file "\nSRAM PATHS $mode slow, target 0.5 ns"
  puts $file [join $rows \n]
  puts $file "END SRAM PATHS [llength $rows]"
  close $file
}
