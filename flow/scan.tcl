source flow/setup.tcl
load_stage 1_floorplan

# SCAN FLOPS
# Every flop becomes its scan twin before any supply net exists: on IHP scan_replace crashes once
# a global connection has been defined. Chains are stitched after placement.
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" || ![$master isSequential]} {
    continue
  }
  if {[$master findMTerm SCE] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    incr scan
  }
}
puts "SCAN $scan scan flops, [llength $plain] flops left without scan"
if {[llength $plain] > 0} {
  utl::error FLW 40 "flops without a scan twin: [lrange $plain 0 9]"
}

save_stage 2_scan
