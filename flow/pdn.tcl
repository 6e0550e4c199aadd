source flow/setup.tcl
load_stage 2_scan

# SUPPLY CONNECTIONS
# The pad ring's rails were joined by abutment; -force moves them from the abutment nets onto
# the chip's supplies. The bond pads of supply pads join their pad's net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {IO_BOND_u_pad_vdd_.*} -pin_pattern {^pad$}
add_global_connection -net VSS -inst_pattern {IO_BOND_u_pad_vss_.*} -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {IO_BOND_u_pad_iovdd_.*} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {IO_BOND_u_pad_iovss_.*} -pin_pattern {^pad$}
global_connect -force

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match *_RING [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Every supply pin must be on a supply net of its kind.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 50 "[llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 9]"
}

# SUPPLY PORTS
# Each supply gets a port on the bond pads of its pads, as the signals got theirs when the bond
# pads were placed. The grid check traces the supply from there.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach {supply kind} {VDD vdd VSS vss IOVDD iovdd IOVSS iovss} {
  set net [$block findNet $supply]
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach inst [$block getInsts] {
    if {![string match IO_BOND_u_pad_${kind}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}

# CORE GRID
# The ring on TopMetal1 and TopMetal2 takes its supply from the VDD and VSS pads of the west,
# north and east edges; the south edge holds no core supply pad.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4. Metal5 straps across each
# macro pick them up and reach the TopMetal1 straps that pass over it.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# NORTH PAD STRAPS
# pdngen reaches the pad ring's vdd and vss rails, which are on TopMetal1, only with TopMetal2
# straps across the west and east edges, so the north pads would feed nothing. Each north VDD pad
# gets a TopMetal2 strap from the outer VDD ring into its own TopMetal2 vdd pin, and each north
# VSS pad a TopMetal1 strap from the inner VSS ring onto its innermost TopMetal1 vss rail.
proc north_ring {net layer} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq $layer
          && [$box getDX] > [$box getDY] && [$box yMin] > [[[ord::get_db_block] getCoreArea] yMax]} {
        return [list [$box yMin] [$box yMax]]
      }
    }
  }
  utl::error FLW 51 "no north ring of $net on $layer"
}

proc clear_of {net layer x0 y0 x1 y1} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0
          && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 0
      }
    }
  }
  return 1
}

set vdd_ring [north_ring VDD TopMetal2]
set vss_ring [north_ring VSS TopMetal2]
if {[lindex $vdd_ring 0] < [lindex $vss_ring 1]} {
  utl::error FLW 52 "the VDD ring must be the outer one on the north side"
}
set um [$block getDbUnitsPerMicron]
set half_width [expr {5 * $um}]
set clearance [expr {3 * $um}]
set ring_via [$block findVia via6_7_5000_5000_2_2_1960_1960]
if {$ring_via eq "NULL"} {
  utl::error FLW 53 "pdngen made no 5 x 5 um TopVia2 array for the ring corners"
}
set die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$die_top - [$box yMax] > 200 * $um || $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$master eq "sg13g2_IOPadVdd"} {
    # into the TopMetal2 vdd pin, 141.5 to 156.5 um from the pad's outer edge
    set y0 [lindex $vdd_ring 0]
    set y1 [expr {[$box yMax] - 145 * $um}]
    set x0 [expr {$center - $half_width}]
    set x1 [expr {$center + $half_width}]
    if {![clear_of VSS TopMetal2 [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]} {
      utl::error FLW 54 "no room for a strap to [$inst getName]"
    }
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1 STRIPE
  } else {
    # onto the TopMetal1 vss rail, 160 to 178 um from the pad's outer edge
    set y0 [lindex $vss_ring 0]
    set y1 [expr {[$box yMax] - 169 * $um}]
    set placed 0
    foreach shift {0 -3 3 -6 6 -9 9 -12 12 -15 15 -18 18 -21 21 -24 24} {
      set x0 [expr {$center + $shift * $um - $half_width}]
      set x1 [expr {$center + $shift * $um + $half_width}]
      if {[clear_of VDD TopMetal1 [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 54 "no room for a strap to [$inst getName]"
    }
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
    set via_y [expr {([lindex $vss_ring 0] + [lindex $vss_ring 1]) / 2}]
    odb::dbSBox_create $wire $ring_via [expr {($x0 + $x1) / 2 - $half_width / 2}] $via_y STRIPE
    odb::dbSBox_create $wire $ring_via [expr {($x0 + $x1) / 2 + $half_width / 2}] $via_y STRIPE
  }
  puts "PDN north strap to [$inst getName]"
}

# CHECKS
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage 3_pdn
