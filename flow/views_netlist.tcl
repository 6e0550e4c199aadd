set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set netlist $::env(NETLIST_VIEW)

# KIT VIEWS
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}

# NETLIST
# The copy is linked on its own and must hold the routed database's ports and instances: all of
# them with supply pins, and all but the cells without logic otherwise.
tee -variable messages [list read_verilog $netlist.part]
tee -variable links [list link_design icefisher]
set problems {}
foreach line [split "$messages\n$links" "\n"] {
  # the netlist is linked on the LEF views alone
  if {[regexp {ORD-2011\] LEF master \S+ has no liberty cell} $line]} {
    continue
  }
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend problems $line
  }
}
if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 19] "\n"]
  utl::error FLW 130 "$netlist did not read or link cleanly"
}
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set insts [lsort [lmap inst [$block getInsts] {$inst getName}]]

set routed [odb::dbDatabase_create]
odb::read_db $routed $flow_dir/final.odb
set routed_block [[$routed getChip] getBlock]
set with_supply [expr {[info exists ::env(SUPPLY)] && $::env(SUPPLY) eq "1"}]
set routed_ports {}
foreach bterm [$routed_block getBTerms] {
  if {$with_supply || [$bterm getSigType] ni {POWER GROUND}} {
    lappend routed_ports [$bterm getName]
  }
}
set routed_ports [lsort $routed_ports]
set routed_insts {}
foreach inst [$routed_block getInsts] {
  set type [[$inst getMaster] getType]
  if {$with_supply || ![regexp {^(COVER|PAD_SPACER|CORE_SPACER|ENDCAP)} $type]} {
    lappend routed_insts [$inst getName]
  }
}
set routed_insts [lsort $routed_insts]
if {$ports ne $routed_ports} {
  utl::error FLW 131 "$netlist has [llength $ports] ports, the routed database [llength $routed_ports]"
}
if {$insts ne $routed_insts} {
  utl::error FLW 132 "$netlist has [llength $insts] instances, the routed database [llength $routed_insts]"
}

# Every supply pin of the netlist with supply pins is connected.
if {$with_supply} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 133 "$netlist leaves $open supply pins open"
  }
}

file rename -force $netlist.part $netlist
puts "VIEW [file tail $netlist]: [llength $ports] ports, [llength $insts] instances, as in the routed database"
