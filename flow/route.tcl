source flow/setup.tcl
load_stage 7_grt
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# FILL CELLS
# Plain fillers only: the kit's decap cells break M1.b once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/route_placement.rpt

# DETAILED ROUTING
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $flow_dir/reports/route_antennas.rpt

save_stage 8_route
