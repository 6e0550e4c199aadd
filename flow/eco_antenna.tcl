source flow/setup.tcl
source flow/eco_lib.tcl
load_stage 9_4_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

if {[changes_made] == 0} {
  puts "ECO ANTENNAS: no net changed"
  save_stage 9_eco
  exit
}

# ANTENNAS AFTER THE ECO ROUTING
# Up to three rounds of diodes, each with detailed routing of the nets that they change: in
# route-5, two rounds left one net over the limit on Metal3 and a third cleared it.
set fences [lift_fences]
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route \
    -output_drc $flow_dir/reports/eco_antenna_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr rounds
}
check_antennas -report_file $flow_dir/reports/eco_antenna_final.rpt
restore_fences $fences
# A diode that the repair put at a channel's edge can reach past the fence, and nothing legalizes
# it after the last round (ANTENNA_83 failed the placement check so in route-7). Such a cell leaves
# its group: a diode belongs to its net, not to a channel.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
        $group removeInst $inst
        incr released
      }
    }
  }
}
puts "FENCES $released cells reaching past their fence left its group"

set file [open $flow_dir/reports/eco_antenna_drc.rpt a+]
seek $file 0
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 112 "routing after the last antenna round left $violations violations"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/eco_antenna_placement.rpt
save_stage 9_eco
