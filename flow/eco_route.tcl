source flow/setup.tcl
load_stage 9_2_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ROUTING
# Detailed routing that kept the unchanged nets' wires stopped with DRT-1010 in a trial on route-2
# (non-orthogonal wires read back on 52 nets next to the bank macros' pins), so every signal net is
# routed again: global routing with the settings of the routing stage, then detailed routing.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO ROUTE: wires of $removed signal nets removed"

# Antenna repair names its diodes by the count of diodes in the block, and stops with a
# segmentation fault when that name is taken, which it is once the ECO has removed a diode. The
# routing stage's diodes take a name of their own first.
set renamed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ANTENNA_* [$inst getName]]} {
    $inst rename "route_[$inst getName]"
    incr renamed
  }
}
puts "ECO ROUTE: $renamed diodes of the routing stage renamed"
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
# A few global cells at the column's east edge, where the macros leave no horizontal capacity,
# stay one track over (3 in all in a trial on route-4's placement). Detailed routing cleared them,
# and its own violation count is held to zero below.
global_route -congestion_iterations 15 -verbose -allow_congestion \
  -congestion_report_file $flow_dir/reports/congestion_eco.rpt

# ANTENNAS ON GLOBAL ROUTES
# As in the routing stage, diodes go in on the global routes.
set fences [lift_fences]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_route -start_incremental
restore_fences $fences
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_eco_antennas.rpt

set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route \
  -output_drc $flow_dir/reports/eco_route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

proc drc_count {} {
  set count 0
  if {[file exists $::flow_dir/reports/eco_route_drc.rpt]} {
    set file [open $::flow_dir/reports/eco_route_drc.rpt]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  return $count
}
if {[drc_count] > 0} {
  utl::error FLW 110 "detailed routing left [drc_count] violations"
}
save_stage 9_3_routed

# ANTENNAS LEFT AFTER ROUTING
set fences [lift_fences]
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route \
    -output_drc $flow_dir/reports/eco_route_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1
  incr rounds
}
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
restore_fences $fences
if {[drc_count] > 0} {
  utl::error FLW 111 "routing after antenna repair left [drc_count] violations"
}

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/eco_route_placement.rpt

save_stage 9_eco
