source flow/setup.tcl
source flow/eco_lib.tcl
load_stage 9_3_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

if {[changes_made] == 0} {
  puts "ECO ROUTE: no net changed"
  save_stage 9_4_eco
  exit
}

# DETAILED ROUTING
# The changed nets are routed in detail on the guides that the ECO's global routing stored, on
# which that step timed the design; the kept nets keep their wires and guides (flow/eco_grt.tcl).
detailed_route \
  -output_drc $flow_dir/reports/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set count 0
if {[file exists $flow_dir/reports/eco_route_drc.rpt]} {
  set file [open $flow_dir/reports/eco_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$count > 0} {
  utl::error FLW 110 "detailed routing left $count violations"
}
save_stage 9_4_eco
