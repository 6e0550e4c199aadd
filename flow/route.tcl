source flow/setup.tcl
load_stage 7_grt
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTING
# DRT_END_ITER and ANTENNA_ROUNDS shorten a first look at a dirty routing.
set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

# ANTENNAS
# Each round of diodes reroutes the nets it touches. The repair legalizes its diodes itself, and
# one beside a gate deep in a fenced channel has no row within reach, so the fences are lifted
# for it.
set fences [lift_fences]
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1
  incr rounds
}
check_antennas -report_file $flow_dir/reports/route_antennas.rpt
restore_fences $fences

# FILL CELLS
# Plain fillers only, after the antenna diodes have their places: the kit's decap cells break M1.b
# once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/route_placement.rpt

save_stage 8_route
