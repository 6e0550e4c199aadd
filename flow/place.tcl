source flow/setup.tcl
load_stage 4_scan
read_constraints $sdc_dir/func.sdc

# REPAIR
# The clock gates, the size-2 flop and the pads are instantiated on purpose only; repair must not
# take a pad cell as a buffer.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antennanp}
# CONSTANTS
# Synthesis buffers a constant that leaves its unit through a port (tmem's unused write data bits
# from track, the collars' A_BIST_BM). Repair leaves constant nets alone, so such a buffer would
# drive its wire at any slew. Every buffer that a tie cell drives is taken out, and its loads join
# the tie's net.
set block [ord::get_db_block]
set tie_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend tie_buffers [list $inst $input $output]
    }
  }
}
foreach entry $tie_buffers {
  lassign $entry inst input output
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "CONSTANTS [llength $tie_buffers] buffers of tie cells removed"

# Synthesis ties every unused flop reset and the SRAMs' A_BM and A_DLY to a few tie cells; each
# load gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# The cells that global placement left in the column stand in a pile east of it until they are
# legalized, and a repair on that pile overrated a trial placement by 7.6 ns. Repair
# therefore works on legal places.
join_fences
detailed_placement
estimate_parasitics -placement

# The functional SDC holds the test inputs constant, and repair_design leaves constant nets alone;
# they switch in scan mode, so they are repaired without the case analysis.
set_signal_wire_factor 1.5
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
# Setup keeps 0.3 ns in hand for the clock tree and the wires that placement estimates short.
repair_timing -setup -setup_margin 0.3 -max_passes 10 -max_utilization 70
remove_rebuffer_chains
set_signal_wire_factor 1.0

# LEGALIZATION
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/reports/placement.rpt
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/place_electrical.rpt

save_stage 5_place
write_def $flow_dir/5_place.def
