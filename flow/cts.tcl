source flow/setup.tcl
load_stage 5_place
read_constraints $sdc_dir/func.sdc

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most 8 sinks and the root
# is buffered every 100 um.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_antennanp}
# REPAIR BUFFERS ON CLOCK NETS
# Placement repair buffers the clock nets behind inverters and the divider like data nets. Those
# buffers go, so that the tree builder sees every clock net whole.
set block [ord::get_db_block]
set divider {u_core.u_clocks_resets.u_out_clk_buf.clk_in$_DFF_PN0_}
set nets {}
foreach pad {u_pad_sys_clk u_pad_adc_clk u_pad_spi_sclk} {
  lappend nets [[[$block findInst $pad] findITerm p2c] getNet]
}
set seen {}
set repair_buffers {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|mux2|slgcp)_} $master] || [$inst getName] eq $divider} {
      if {[regexp {^sg13g2_buf_} $master] && ![string match u_core.* [$inst getName]]} {
        lappend repair_buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "CTS [llength $repair_buffers] repair buffers on clock nets: $repair_buffers"
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
}

clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -distance_between_buffers 100 \
  -repair_clock_nets

# CLOCK FANOUT
# The root buffer of a small tree can drive more branches than the kit's fanout of 8 (16 on the
# SPI clock).
split_clock_fanout cts
buffer_long_clock_wires cts 300

# LEGALIZATION
join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/cts_placement.rpt

# REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

save_stage 6_1_cts
