source flow/setup.tcl
source flow/clock_report.tcl
source flow/eco_lib.tcl
source flow/eco4_lib.tcl
load_stage 9_12_eco3
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FOURTH ECO ROUND ON THE ROUTED DATABASE, FUNCTIONAL MODE
# The third round's routed database (route-9) missed setup at the slow corner by 0.505 ns on 12
# endpoints, 11 of them in u_decim, on nets that the round had changed and whose new global routes
# ran up to 4 times their bounding box beside the bank column's east edge (u_decim._1595_: 133 um
# box, 553 um routed). The clock tree passes sign-off's clock slew and port skew, so this round
# changes no clock net. It repairs data nets on the extracted wires as the third round did, and the
# stages after it give the changed nets routes with fewer detours and time them on those routes
# before detailed routing (flow/eco4_grt.tcl).
# The round's scripts are its own, so that the earlier rounds' scripts, which built recorded
# databases, stay as they are.
# Paths from and to the output clock are left out of this stage's timing only, as in the earlier
# rounds (flow/eco.tcl): with both corners loaded, the divided clock mixes them.
set_false_path -from [get_clocks {out_clk out_stb}]
set_false_path -to [get_clocks {out_clk out_stb}]

# Nets that the round changes are estimated with 1.3 times the per-length values, as in the third
# round (flow/eco2.tcl); every other net keeps its extracted values.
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
# The nets whose wires the stale diodes took with them keep their placement estimates
# (flow/eco4_lib.tcl).
read_extracted_with_estimates eco4_before
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco4_before_electrical.rpt

# REPAIR
# As in the third round, with one change: no pin swaps. A swap moves a net from one input of a
# cell to another, so that both nets are routed anew; in route-9 the third round's new routes were
# the ones that missed. Slew and capacitance keep 20% and setup 0.3 ns in hand for the changed
# nets' routes, hold 0.12 ns.
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 20 -cap_margin 20
upsize_violators $flow_dir/reports/eco4_upsize.rpt
buffer_violators $flow_dir/reports/eco4_buffer.rpt eco4_split
repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 75 -skip_pin_swap
repair_timing -hold -hold_margin 0.12 -max_utilization 75 -skip_pin_swap
attach_diodes 1

# LEGALIZATION
legalize_changed $flow_dir/reports/eco4_placement.rpt
global_connect
drop_touched_wires repair
set added [expr {[llength [$block getInsts]] - [dict size $::before]}]
puts "ECO4 [llength [touched_nets]] nets changed, $added cells added"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco4_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 > $flow_dir/reports/eco4_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco4_electrical.rpt
report_design_area

# FUNCTIONAL SETUP PATHS FOR THE SCAN-MODE STAGE
# As in the earlier rounds: the nets of every functional path with less than 0.5 ns of setup slack
# at the slow corner are listed, and the scan-mode stage leaves them alone.
set critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set critical [[$iterm getNet] getName] 1
    }
  }
}
set file [open $flow_dir/reports/eco4_setup_critical_nets.txt w]
puts $file [join [dict keys $critical] "\n"]
close $file
puts "ECO4 [dict size $critical] nets on functional paths with less than 0.5 ns of setup slack"

save_stage 9_13_eco4
