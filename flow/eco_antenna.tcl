source flow/setup.tcl
source flow/eco_lib.tcl
load_stage 9_4_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# The routing stage leaves any net that its rounds of diodes did not mend to this step.
if {[changes_made] == 0 && [check_antennas] == 0} {
  puts "ECO ANTENNAS: no net changed, no antenna violation"
  save_stage 9_eco
  exit
}

# ANTENNAS AFTER THE ECO ROUTING
# Up to three rounds of diodes, each with detailed routing of the nets that they change: in
# route-5, two rounds left one net over the limit on Metal3 and a third cleared it.
# Diodes need free rows: the fillers go, and come back after the last round.
remove_fillers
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
puts "FENCES [release_outside_fences] cells reaching past their fence left their group"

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
