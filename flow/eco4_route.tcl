source flow/setup.tcl
load_stage 9_15_eco4
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# FOURTH ECO ROUND: DETAILED ROUTING
# Every signal net is routed in detail on the guides that the global routing stage stored
# (flow/eco4_grt.tcl): the kept nets' own and the changed nets' new ones, on which that stage timed
# the design. No global routing runs here.
set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route \
  -output_drc $flow_dir/reports/eco4_route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

set count 0
if {[file exists $flow_dir/reports/eco4_route_drc.rpt]} {
  set file [open $flow_dir/reports/eco4_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$count > 0} {
  utl::error FLW 110 "detailed routing left $count violations"
}
save_stage 9_16_eco4
