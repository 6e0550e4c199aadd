source flow/setup.tcl
# ECO_ROUND 1 (the default) is the first ECO round, from 9_2_eco to 9_eco; ECO_ROUND 2 the second,
# from 9_6_eco2 to 9_7_eco2 (flow/eco2.tcl).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
  1 { lassign {9_2_eco 9_eco eco} eco_in eco_out eco_tag }
  2 { lassign {9_6_eco2 9_7_eco2 eco2} eco_in eco_out eco_tag }
  3 { lassign {9_10_eco3 9_11_eco3 eco3} eco_in eco_out eco_tag }
  default { utl::error FLW 121 "unknown ECO round $eco_round" }
}
load_stage $eco_in
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ROUTING
# Every net is routed in detail again, and every net that the ECO left unchanged keeps the global
# route stored with the database, so that its new wires follow the old ones closely and the repair,
# which measured the old wires, still holds. In route-5 global routing from scratch moved the
# unchanged nets as well: the repair's +0.14 ns setup and +0.10 ns hold before routing came out at
# -1.85 and -0.64 ns. Kept wires with new cells legalized under them stopped detailed routing's
# first pass at 581,031 and 760,736 violations in two trials, so no wire is kept. A net counts as
# unchanged when the ECO stages left its wire and its stored guides reach every one of its pins.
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
set kept [dict create]
set changed 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[$net getWire] ne "NULL"} {
    set boxes [lmap guide $guides {$guide getBox}]
    set whole [expr {[llength $guides] > 0}]
    foreach iterm [$net getITerms] {
      if {$whole && ![covers $boxes $iterm]} {
        set whole 0
      }
    }
    if {$whole} {
      dict set kept [$net getName] [lmap guide $guides {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
      }]
    } else {
      incr changed
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr changed
  }
}
puts "ECO ROUTE: wires of $removed signal nets removed; [dict size $kept] nets keep their global routes, $changed take new ones"

# Antenna repair names its diodes by the count of diodes in the block, and stops with a
# segmentation fault when that name is taken, which it is once the ECO has removed a diode. The
# routing stage's diodes take a name of their own first.
# From the third round on, the prefix names the round: the second round's antenna stage took the
# numbers of the first round's renamed diodes again (117 clashes in route-8).
set rename_prefix [expr {$eco_round >= 3 ? "route${eco_round}_" : "route_"}]
set renamed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ANTENNA_* [$inst getName]]} {
    if {$eco_round >= 3 && ![$inst rename "$rename_prefix[$inst getName]"]} {
      utl::error FLW 125 "diode [$inst getName] could not be renamed"
    } elseif {$eco_round < 3} {
      $inst rename "route_[$inst getName]"
    }
    incr renamed
  }
}
puts "ECO ROUTE: $renamed diodes of the routing stage renamed"

# Global routing with the settings of the routing stage gives the changed nets their routes; the
# unchanged nets then get their stored ones back. A few global cells at the column's east edge,
# where the macros leave no horizontal capacity, stay one track over (3 in all in a trial on
# route-4's placement); detailed routing cleared them, and its own violation count is held to zero
# below.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_iterations 15 -verbose -allow_congestion \
  -congestion_report_file $flow_dir/reports/congestion_${eco_tag}.rpt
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
puts "ECO ROUTE: $restored stored guides restored"

set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route \
  -output_drc $flow_dir/reports/${eco_tag}_route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

proc drc_count {} {
  set count 0
  if {[file exists $::flow_dir/reports/${::eco_tag}_route_drc.rpt]} {
    set file [open $::flow_dir/reports/${::eco_tag}_route_drc.rpt]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  return $count
}
if {[drc_count] > 0} {
  utl::error FLW 110 "detailed routing left [drc_count] violations"
}
# Antenna repair and fill follow in their own session (flow/eco_antenna.tcl): in this one, global
# routing's overflow from -allow_congestion stopped the detailed routing after the first diodes
# with DRT-0352 (input route guides are congested) in a trial on route-4 (route-7).
save_stage $eco_out
