source flow/setup.tcl
source flow/electrical.tcl
source flow/eco_lib.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE, FUNCTIONAL MODE
# The last violations are repaired on the wires extracted as sign-off extracts them; the scan-mode
# stage, global routing of the changed nets, detailed routing and antennas follow
# (flow/eco_scan.tcl, flow/eco_grt.tcl, flow/eco_route.tcl, flow/eco_antenna.tcl). A routed
# database with nothing to repair goes through every ECO step unchanged.
# Paths from and to the output clock are left out of the ECO's timing only: with both corners
# loaded, the divided output clock takes the slow latency up to its divider at the fast corner
# too, so its hold reads worse here than in sign-off's run of each corner alone.
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]

# TIMING BEFORE REPAIR
read_extracted eco_routed
report_worst_slack -max
report_worst_slack -min
report_tns
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_routed_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_routed_hold_paths.rpt
lassign [electrical_violations $flow_dir/reports/eco_routed_electrical.rpt] electrical
puts [format "ECO routed: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" $setup $hold $electrical]

# CLOCK PINS
# The tree's clock pin slews were set on placement estimates, and a register on a net of leaf
# buffers read 0.166 ns there and 0.306 ns extracted (route-28). A register clock pin over 0.18 ns
# at the slow corner here, against about 0.2 ns for the limit of 150 ps at the typical one, gets a
# buf_4 of its own beside it (below).
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *gcp* [get_property $cell ref_name]] || [get_property $cell is_memory]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0.18} {
    lappend slow_clock_pins [list $cell $slew]
  }
}
puts "ECO routed: [llength $slow_clock_pins] register clock pins over 0.18 ns"

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $slow_clock_pins] == 0} {
  puts "ECO: nothing to repair in functional mode"
  write_changes $flow_dir/reports/eco_func_changes.txt 0
  write_critical_nets $flow_dir/reports/eco_setup_critical_nets.txt
  save_stage 9_1_eco
  exit
}

# REPAIR
# Changed nets lose their wires and are estimated with 1.3 times the per-length values, the
# detour that changed nets took in route-9's ECO routing; every other net keeps its extraction.
# Fill cells go first, so that new cells find room, and the routing stage's diodes leave their
# nets for the repair (flow/eco_lib.tcl).
set detour 1.3
dict for {corner scale} $::corner_scale {
  dict for {layer capacitance} $::wire_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$::wire_resistance * $detour}] \
      -capacitance [expr {$capacitance * $scale * $detour}]
  }
  set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -corner $corner -clock -layers {Metal2 Metal3 Metal4 Metal5}
}
remove_fillers
take_snapshot
detach_diodes
drop_stale_diodes 20

# The buffer joins its register's fence group, if any. The clock net loses its wire, so that it is
# estimated with the other changed nets and routed again.
set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set clock_pin_buffers 0
foreach entry $slow_clock_pins {
  lassign $entry cell slew
  set register [sta::sta_to_db_inst $cell]
  set name [$register getName]
  set iterm [$register findITerm CLK]
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set branch [odb::dbNet_create $block eco_clock_pin_[incr clock_pin_buffers]_net]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  set buffer [odb::dbInst_create $block $buf4 eco_clock_pin_$clock_pin_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  if {[$register getGroup] ne "NULL"} {
    [$register getGroup] addInst $buffer
  }
  puts "ECO clock pins: $name/CLK at [format %.3f $slew] ns on [$net getName], given [$buffer getName]"
}
global_connect

read_extracted_with_estimates eco_before

# Slew and capacitance keep 20% and setup 0.3 ns in hand for the changed nets' routes, hold
# 0.12 ns. No pin swaps: a swap moves two nets, and both are routed anew.
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 20 -cap_margin 20
upsize_violators $flow_dir/reports/eco_upsize.rpt
buffer_violators $flow_dir/reports/eco_buffer.rpt eco_split
repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 75 -skip_pin_swap
if {[buffer_slow_drivers 0.3 0.6] > 0} {
  repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 75 -skip_pin_swap \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.12 -max_utilization 75 -skip_pin_swap
attach_diodes 1

# LEGALIZATION
legalize_changed $flow_dir/reports/eco_placement.rpt
global_connect
set touched [touched_nets]
drop_touched_wires repair
puts "ECO [llength $touched] nets changed, [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"
write_changes $flow_dir/reports/eco_func_changes.txt [llength $touched]

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_electrical.rpt
report_design_area

write_critical_nets $flow_dir/reports/eco_setup_critical_nets.txt
save_stage 9_1_eco
