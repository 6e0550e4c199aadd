source flow/setup.tcl
load_stage 9_eco
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# CHECKS
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  # a pad's bond pad lands on the pad pin itself
  set on_pads 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isPad] && ![string match COVER* [[[$iterm getInst] getMaster] getType]]} {
      set on_pads 0
    }
  }
  if {[$net getWire] eq "NULL" && !$on_pads} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 80 "$unrouted nets have no wires"
}

# OUTPUTS
save_stage final
write_def $flow_dir/final.def
# Bond pads, pad-ring fillers, corners and fill cells carry no logic, so the netlist leaves them out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|ENDCAP)} [$master getType]] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# REPORTS
# Wires are extracted as sign-off extracts them, after the outputs are written, so that the figures
# below are those of the routed database. Both corners are loaded, so hold into the output clock
# domain reads worse than in a session with the fast corner alone.
report_design_area
read_extracted final
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/reports/final_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/reports/final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_electrical.rpt
source flow/clock_lib.tcl
report_clock_branches $flow_dir/reports/clock_branches.rpt
# The tree's clock pin slew was last measured on placement estimates; this is its extracted figure
# at the slow corner, where 0.2 ns is about the 150 ps limit at the typical one.
report_clock_pin_slew "FINAL extracted"
