source flow/setup.tcl
load_stage 7_grt
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTING
# DRT_END_ITER and ANTENNA_ROUNDS shorten a first look at a dirty routing.
set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 4}]
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

# ANTENNAS
# The diodes of global routing stand in place, so few nets are left. Each round of diodes reroutes
# the nets it touches, with one repair iteration on detailed routes, as the tool advises
# (GRT-0121): route-13's first round with five iterations made the next routing start from
# 15,360 violations, and two rounds left seven nets. The repair legalizes its diodes itself, and
# one beside a gate deep in a fenced channel has no row within reach, so the fences are lifted
# for it.
set fences [lift_fences]
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $flow_dir/reports/route_antennas.rpt]
restore_fences $fences
# A diode that the repair put at a channel's edge can reach past the fence, and nothing legalizes
# it after the last round: four did so in route-13 and failed the placement check (DPL-0033).
# Such a cell leaves its group, as in the ECO stage: a diode belongs to its net, not to a channel.
puts "FENCES [release_outside_fences] cells reaching past their fence left their group"
# Nets still over the rule go on to the ECO stage's antenna rounds (flow/eco_antenna.tcl).
puts "ANTENNAS $antenna_nets nets over the rule after $rounds rounds of diodes"

# FILL CELLS
# Plain fillers only, after the antenna diodes have their places: the kit's decap cells break M1.b
# once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/route_placement.rpt

save_stage 8_route
