source flow/setup.tcl
source flow/clock_lib.tcl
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
set divider [output_clock_divider]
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
    if {[regexp {^sg13g2_(buf|inv|mux2|slgcp)_} $master] || $inst eq $divider} {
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

# CHANNEL CLOCKS
# A channel's only way out is its east end. In route-3 the tree builder served two channels from
# one buffer on 14 nets, and in route-2 it drove gates deep in the column over 2 to 5 mm of wire.
# Here a clock gate whose sinks all lie in one channel stands just inside that channel's east end,
# held there while the tree is built (the builder would move it to its sinks' centre), and each
# clock net whose sinks lie in a channel and elsewhere gets a buffer at the mouth for its sinks in
# that channel. The tree builder then makes one tree inside each channel, fed from its mouth. A net
# that clocks a macro is never split, since the macro's clock offset is built on its own branch.
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend column [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set channels {}
set floor [$core yMin]
foreach entry [lsort -integer -index 0 $column] {
  set box [lindex $entry 1]
  lappend channels [list [$box xMin] $floor [$box xMax] [$box yMin]]
  set floor [$box yMax]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mouth_x [expr {[lindex $channels 0 2] + 10 * $dbu}]

# A macro's clock pin stands on its bottom edge, so it counts with the channel below.
proc sink_channel {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 + 5 * $::dbu} {
      return $index
    }
    incr index
  }
  return -1
}

proc mouth_of {index} {
  lassign [lindex $::channels $index] x0 y0 x1 y1
  return [list $::mouth_x [expr {($y0 + $y1) / 2}]]
}

proc gate_site_of {index} {
  lassign [lindex $::channels $index] x0 y0 x1 y1
  return [list [expr {$x1 - 15 * $::dbu}] [expr {($y0 + $y1) / 2}]]
}

proc driver_channel {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sink_channel $iterm]
    }
  }
  return -1
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gates_moved 0
set held_gates {}
foreach gate $gates {
  set found {}
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    dict set found [sink_channel $iterm] 1
  }
  if {[dict size $found] == 1 && [lindex [dict keys $found] 0] >= 0} {
    $gate setLocation {*}[gate_site_of [lindex [dict keys $found] 0]]
    $gate setPlacementStatus FIRM
    lappend held_gates $gate
    incr gates_moved
  }
}

set clock_nets [list [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet]]
foreach gate $gates {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_buffers 0
foreach net $clock_nets {
  set by_channel [dict create]
  set loads [clock_loads $net]
  set clocks_macro 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clocks_macro 1
    }
    # a gate at a channel's end stays on the net above, as the skew stage takes no gate below a buffer
    if {[$iterm getInst] in $held_gates} {
      continue
    }
    dict lappend by_channel [sink_channel $iterm] $iterm
  }
  if {$clocks_macro} {
    continue
  }
  dict for {index members} $by_channel {
    if {$index < 0 || ([llength $members] == [llength $loads] && [driver_channel $net] == $index)} {
      continue
    }
    set branch [odb::dbNet_create $block channel_clock_net_$channel_buffers]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master channel_clock_$channel_buffers]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[mouth_of $index]
    $buffer setPlacementStatus PLACED
    puts "CHANNEL CLOCK [$net getName]: [llength $members] sinks of channel $index behind [$buffer getName]"
    incr channel_buffers
  }
}
global_connect
puts "CHANNEL CLOCK $gates_moved clock gates at their channel's mouth, $channel_buffers channel buffers"

set before_tree [instance_set]
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -distance_between_buffers 100 \
  -repair_clock_nets
mark_clock_tree $before_tree

foreach gate $held_gates {
  $gate setPlacementStatus PLACED
  puts "CHANNEL CLOCK [$gate getName] at [lmap value [$gate getLocation] {expr {$value / $dbu}}] um"
}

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
