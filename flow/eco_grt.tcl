source flow/setup.tcl
source flow/eco_lib.tcl
load_stage 9_2_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]
set block [ord::get_db_block]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# GLOBAL ROUTES OF THE CHANGED NETS, TIMED BEFORE DETAILED ROUTING
# The changed nets are routed globally, the design is timed with them on their global routes and
# every other net on its extracted wires, repaired on those values where setup or hold fall short,
# and the guides are stored for detailed routing (flow/eco_route.tcl). Changed nets routed in
# detail on guides of their own came out up to 4.2 times their bounding boxes beside the bank
# column in route-9, against the 1.3 times that the repair had assumed.
if {[changes_made] == 0} {
  puts "ECO GRT: no net changed"
  save_stage 9_3_eco
  exit
}

# KEPT AND CHANGED NETS
# A net keeps its stored global route and its wires when the repairs left its wire and its stored
# guides reach every one of its pins; every other net is routed anew. Until route-17 every wire was
# removed here and the chip routed again in detail (65 minutes in route-16), since kept wires had
# stopped detailed routing (route-5). The cause was the extraction: extract_parasitics re-encodes
# the wires that it reads, and the router stops on them (DRT-1010, non-orthogonal wire). The ECO
# sessions now extract a copy of their database (read_extracted, flow/setup.tcl), and with the
# router's own wires kept, route-17b's changes routed in detail in 13 minutes with no violation.
proc covers {boxes iterm} {
  set box [$iterm getBBox]
  foreach guide $boxes {
    if {[$box xMin] <= [$guide xMax] && [$box xMax] >= [$guide xMin]
        && [$box yMin] <= [$guide yMax] && [$box yMax] >= [$guide yMin]} {
      return 1
    }
  }
  return 0
}
proc guide_records {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
}
set kept [dict create]
set changed {}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set guides [$net getGuides]
    set boxes [lmap guide $guides {$guide getBox}]
    set whole [expr {[llength $guides] > 0}]
    foreach iterm [$net getITerms] {
      if {$whole && ![covers $boxes $iterm]} {
        set whole 0
      }
    }
    if {$whole} {
      dict set kept [$net getName] [guide_records $net]
    } else {
      lappend changed $net
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed $net
  }
}
puts "ECO GRT: wires of $removed signal nets removed; [dict size $kept] nets keep their wires and global routes, [llength $changed] take new ones"

# The routing stage's diodes take a name of their own: antenna repair names its diodes by their
# count and stops when a name is taken.
set renamed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ANTENNA_* [$inst getName]]} {
    if {![$inst rename "routed_[$inst getName]"]} {
      utl::error FLW 125 "diode [$inst getName] could not be renamed"
    }
    incr renamed
  }
}
puts "ECO GRT: $renamed diodes of the earlier routing renamed"

# GLOBAL ROUTING
# The stored guides of the kept nets are put back after this, so its routes of those nets serve
# only as the congestion that the changed nets see. The layer adjustments are the global routing
# stage's (flow/grt.tcl).
source flow/grt_layers.tcl
global_route -congestion_iterations 15 -verbose -allow_congestion \
  -congestion_report_file $flow_dir/reports/congestion_eco.rpt

# DETOURS
# Each changed net's global route against its pins' box: gcells covered, less one, times the gcell
# pitch, over the box (at least 20 um).
proc route_extent {net} {
  set pitch 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set side [expr {min([$box dx], [$box dy])}]
    if {$pitch == 0 || $side < $pitch} {
      set pitch $side
    }
  }
  if {$pitch == 0} {
    return 0
  }
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $pitch} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $pitch} {
        dict set cells "$x,$y" 1
      }
    }
  }
  return [expr {([dict size $cells] - 1) * $pitch / 1000.0}]
}
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
proc report_detours {nets file} {
  set rows {}
  set box_sum 0.0
  set extent_sum 0.0
  foreach net $nets {
    set box [pin_box $net]
    set extent [route_extent $net]
    if {$box == 0 || $extent == 0} {
      continue
    }
    lappend rows [list [expr {$extent / max($box, 20.0)}] $box $extent [$net getName]]
    if {$box >= 100} {
      set box_sum [expr {$box_sum + $box}]
      set extent_sum [expr {$extent_sum + $extent}]
    }
  }
  set out [open $file w]
  puts $out "changed nets: route extent over pin box (at least 20 um), worst first"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [format "%5.2f  box %6.0f um  route %6.0f um  %s" {*}$row]
  }
  close $out
  if {$box_sum > 0} {
    puts "ECO GRT: changed nets of 100 um or more run [format %.2f [expr {$extent_sum / $box_sum}]] times their boxes"
  }
}
report_detours $changed $flow_dir/reports/eco_detours.rpt

# TIMING ON THE GLOBAL ROUTES
# The changed nets take the global routes' estimates and every kept net its extraction from the
# scan-mode stage (eco_scan, whose wires no step has changed since), merged into one file per
# corner (flow/spef_merge.py): read_spef drops the estimates of the nets that a file does not
# name.
set keep_file $flow_dir/reports/eco_kept_nets.txt
set out [open $keep_file w]
puts $out [join [dict keys $kept] "\n"]
close $out
proc read_merged {tag} {
  estimate_parasitics -global_routing -spef_file $::flow_dir/${tag}_estimate.spef
  foreach corner {slow fast} {
    set estimate $::flow_dir/${tag}_estimate_$corner.spef
    if {![file exists $estimate]} {
      utl::error FLW 130 "the estimate of the $corner corner was not written to $estimate"
    }
    exec $::python flow/spef_merge.py $::flow_dir/eco_scan_$corner.spef $estimate $::keep_file \
      $::flow_dir/${tag}_$corner.spef >@ stdout
    read_spef -corner $corner $::flow_dir/${tag}_$corner.spef
  }
}
read_merged eco_grt
report_worst_slack -max
report_worst_slack -min
report_tns
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "ECO GRT: [format {setup %.3f ns, hold %.3f ns} $setup $hold] with the changed nets on their global routes"
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_grt_hold_paths.rpt

# REPAIR ON THE GLOBAL ROUTES
# Where setup or hold fall short of 0.1 and 0.05 ns, repair on these values: the repair routes the
# nets that it changes globally, as global routing's own repair does. The nets that it touches
# lose their kept routes.
if {$setup < 0.1 || $hold < 0.05} {
  take_snapshot
  # No buffer removal: its slew estimate on these routes stopped the tool with a segmentation
  # fault (rsz::Resizer::stitchTrees, after RSZ-0075 for a bank slice's add_engine_q).
  repair_timing -setup -setup_margin 0.1 -max_passes 10 -max_utilization 75 -skip_pin_swap \
    -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -max_utilization 75 -skip_pin_swap
  global_route -start_incremental
  legalize_changed $flow_dir/reports/eco_grt_placement.rpt
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco_repair.rpt
  global_connect
  set touched [touched_nets]
  foreach net $touched {
    dict unset kept [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO GRT: the repair changed [llength $touched] nets, [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"
  # every net's guides from the router's current routes, the kept nets' own put back below
  write_guides $flow_dir/eco_guides.txt
  read_guides $flow_dir/eco_guides.txt
  set out [open $keep_file w]
  puts $out [join [dict keys $kept] "\n"]
  close $out
  read_merged eco_grt_repaired
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "ECO GRT: [format {setup %.3f ns, hold %.3f ns} [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]] after the repair"
  report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_grt_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_grt_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_grt_electrical.rpt

# STORED GUIDES BACK
set restored 0
set rect [odb::new_Rect 0 0 0 0]
dict for {name guides} $kept {
  set net [$block findNet $name]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    odb::Rect_init $rect $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net $layer $via $rect $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
    incr restored
  }
}
puts "ECO GRT: $restored stored guides of [dict size $kept] nets restored"
save_stage 9_3_eco
