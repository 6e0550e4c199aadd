source flow/setup.tcl
source flow/eco_lib.tcl
load_stage 9_1_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE, SCAN MODE
# In scan mode every register takes scan_clk, so the paths between the functional clock domains
# are timed with the tree's skew between them, and the SPI registers now take scan_clk higher up
# the tree. Their hold is repaired here on the scan mode constraints. Nets without wires, those that
# the functional ECO changed, keep their placement estimates.
take_snapshot
estimate_parasitics -placement
read_extracted eco_scan
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_ports spi_miso] -format full_clock_expanded -fields {cap slew} -digits 3
repair_timing -hold -hold_margin 0.1 -max_utilization 75

legalize_changed $flow_dir/reports/eco_scan_placement.rpt
global_connect
drop_touched_wires "scan hold"
puts "ECO scan mode: [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"

report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 9_2_eco
