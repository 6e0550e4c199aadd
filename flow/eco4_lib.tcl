# FOURTH ECO ROUND: HELPERS
# Kept apart from flow/eco_lib.tcl, which built the earlier rounds' databases.

# EXTRACTED AND ESTIMATED WIRES TOGETHER
# Every net with a wire takes its extraction (read_extracted, files NAME_CORNER.spef) and every net
# without one, which an ECO stage changed, its placement estimate. OpenSTA's read_spef drops the
# estimates of the nets that its file does not name, so that read_extracted alone times those nets
# with no wire at all (u_decim._1595_, 24 fF estimated, read 0 fF after the extraction in a probe
# of route-9's third round). The estimate and the extraction are merged into one file per corner
# (flow/spef_merge.py, files NAME_merged_CORNER.spef) and that is read.
proc read_extracted_with_estimates {name} {
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  estimate_parasitics -placement -spef_file $::flow_dir/${name}_estimate.spef
  read_extracted $name
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  set out [open $::flow_dir/reports/${name}_wired_nets.txt w]
  puts $out [join $wired "\n"]
  close $out
  foreach corner {slow fast} {
    set estimate $::flow_dir/${name}_estimate_$corner.spef
    if {![file exists $estimate]} {
      utl::error FLW 131 "the estimate of the $corner corner was not written to $estimate"
    }
    exec $python flow/spef_merge.py $::flow_dir/${name}_$corner.spef $estimate \
      $::flow_dir/reports/${name}_wired_nets.txt $::flow_dir/${name}_merged_$corner.spef >@ stdout
    read_spef -corner $corner $::flow_dir/${name}_merged_$corner.spef
  }
}
