source flow/setup.tcl
source flow/clock_lib.tcl
load_stage 6_1_cts
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# INVERTED OUTPUT CLOCK
# The builder treats the inverter ahead of the output port's falling-edge registers as one sink,
# and clock net repair strings long-wire buffers behind it. Every buffer below the inverter goes,
# and the inverted net gets a tree of its own; the builder's tree above the inverter stays.
set nets [list [list [[[$block findInst u_core.u_clocks_resets.u_out_clk_mux.u_mux] findITerm X] getNet] 0]]
set inverted {}
set wire_buffers {}
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net below_inverter
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend inverted [$output getName]
      lappend nets [list $output 1]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$below_inverter} {
        lappend wire_buffers [$inst getName]
      }
      lappend nets [list $output $below_inverter]
    }
  }
}
puts "CTS inverted output clock nets: $inverted, long-wire buffers: $wire_buffers"
if {[llength $wire_buffers] > 0} {
  remove_buffers {*}$wire_buffers
}
if {[llength $inverted] > 0} {
  set before_tree [instance_set]
  clock_tree_synthesis \
    -clk_nets $inverted \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
  mark_clock_tree $before_tree
}

estimate_parasitics -placement
set stage_master [[ord::get_db] findMaster sg13g2_buf_4]
set divider [output_clock_divider]
set out_clk_mux u_core.u_clocks_resets.u_out_clk_mux.u_mux

# TREE WALKING
# Buffers and inverters of the tree are passed through, and so is the output clock's test mux on
# its functional input. Clock gates, the channel buffers and the divider start branches of their own.
proc passes_clock {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master] && ![string match channel_clock_* [$inst getName]]} {
    return 1
  }
  return [expr {[$inst getName] eq $::out_clk_mux && [[$iterm getMTerm] getName] eq "A0"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins, branch roots (clock gates and the divider) and macro clock pins below a net.
proc sinks_below {net} {
  set registers {}
  set roots {}
  set macro_pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[passes_clock $iterm]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [$inst getName] eq [$::divider getName]
                || [string match channel_clock_* [$inst getName]]} {
        lappend roots $inst
      } elseif {[$master isBlock]} {
        lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$master isSequential] && [register_clock_pin $iterm]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $registers $roots $macro_pins]
}

proc branch_net {root} {
  return [output_net $root]
}

# Every buffer added or clock pin moved changes wires, so the changed nets' parasitics are
# estimated afresh before the next measurement. Measured without them, the gated registers came
# out 0.7 to 0.8 ns late. Only the changed nets are estimated again, and every delay is then
# computed anew: the whole design's estimate before each measurement made this stage take 40
# minutes (route-13). On route-13's tree this gave the same log lines and a byte-identical
# database in 12 minutes; without the new delays the arrivals did not follow the edits.
set changed_nets [dict create]
proc mark_changed {args} {
  foreach net $args {
    dict set ::changed_nets [$net getName] 1
  }
}
proc mean_arrival {pins} {
  dict for {name -} $::changed_nets {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      utl::error FLW 159 "changed clock net $name not found for its estimate"
    }
    est::estimate_parasitic_net $net
  }
  if {[dict size $::changed_nets] > 0} {
    sta::delays_invalid
  }
  set ::changed_nets [dict create]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A chain of buffers at the root's place between a net and the given loads.
proc insert_chain {net loads count x y} {
  mark_changed $net
  set downstream [odb::dbNet_create $::block skew_net_$::added]
  mark_changed $downstream
  $downstream setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $downstream
  }
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::block $::stage_master skew_buffer_$::added]
    incr ::added
    if {$index == $count - 1} {
      set upstream $net
    } else {
      set upstream [odb::dbNet_create $::block skew_net_$::added]
      $upstream setSigType CLOCK
      mark_changed $upstream
    }
    [$buffer findITerm X] connect $downstream
    [$buffer findITerm A] connect $upstream
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set downstream $upstream
  }
}

set added 0
set root_net [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet]
lassign [sinks_below $root_net] free_registers roots
set reference [mean_arrival $free_registers]
puts "SKEW [llength $free_registers] free-running registers at [format %.3f $reference] ns, [llength $roots] branch roots"

# MACRO CLOCK OFFSET
# Each macro's clock pins are clocked about 1 ns ahead of the registers, so that input hold is met
# without padding and the read path gains the same time. The tree builder hangs each macro close to
# its gate, some way ahead of the gate's registers; buffers between the gate and its registers make
# up the rest, one at a time while the offset grows, and the balancing below moves the gate earlier
# by as much.
set target_offset 1.0
foreach root $roots {
  set gated_net [branch_net $root]
  lassign [sinks_below $gated_net] registers - macro_pins
  if {[llength $macro_pins] == 0} {
    continue
  }
  set register_loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set below [output_net [$iterm getInst]]
    if {$below ne "NULL" && [llength [lindex [sinks_below $below] 2]] == 0} {
      lappend register_loads $iterm
    }
  }
  lassign [$root getLocation] x y
  set offset [expr {[mean_arrival $registers] - [mean_arrival $macro_pins]}]
  set start $offset
  set count 0
  while {$offset < $target_offset - 0.05 && $count < 10 && [llength $register_loads] > 0} {
    insert_chain $gated_net $register_loads 1 $x $y
    set register_loads [list [[$block findInst skew_buffer_[expr {$added - 1}]] findITerm A]]
    incr count
    set offset [expr {[mean_arrival $registers] - [mean_arrival $macro_pins]}]
  }
  puts "SKEW [$root getName] macro [format %.3f $start] ns ahead of its registers, [format %.3f $offset] ns after $count buffers"
}

# BRANCH BALANCE
# The tree builder clocks the gates as a separate macro tree, and the divider as one more register,
# so their registers come out far from the free-running ones. Each branch root gets buffers ahead
# of it while its registers are early, or is hung on the ancestor net that brings them nearest
# the free-running mean while they are late.
proc branch_late {root} {
  lassign [sinks_below [branch_net $root]] registers
  # the output port's registers take the falling edge of out_clk, half its period after the rise
  set edge [expr {[$root getName] eq [$::divider getName] ? [get_property [get_clocks out_clk] period] / 2 : 0.0}]
  return [expr {$::reference + $edge - [mean_arrival $registers]}]
}

set divider_lead 0.9
foreach root $roots {
  lassign [sinks_below [branch_net $root]] registers
  if {[llength $registers] == 0} {
    continue
  }
  set clock_pin [$root findITerm [expr {[string match channel_clock_* [$root getName]] ? "A" : "CLK"}]]
  lassign [$root getLocation] x y
  set late [branch_late $root]
  set start $late
  set steps 0
  while {$late > 0.1 && $steps < 12} {
    insert_chain [$clock_pin getNet] [list $clock_pin] 1 $x $y
    incr steps
    set next [branch_late $root]
    if {abs($next) > abs($late)} {
      set late $next
      break
    }
    set late $next
  }
  set best_net [$clock_pin getNet]
  set best $late
  set net $best_net
  while {$best < -0.1 && $steps < 12} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set previous $net
    set net [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    mark_changed $previous $net
    incr steps
    # In scan mode the divider is one more register on the tester's ports, so its own clock pin
    # must stay within the port skew of the mean.
    if {$root eq $divider && $reference - [mean_arrival [list "[$root getName]/CLK"]] > $divider_lead} {
      $clock_pin disconnect
      $clock_pin connect $previous
      mark_changed $previous $net
      break
    }
    set late [branch_late $root]
    if {abs($late) < abs($best)} {
      set best $late
      set best_net $net
    }
    if {$late > 0} {
      break
    }
  }
  if {[$clock_pin getNet] ne $best_net} {
    mark_changed [$clock_pin getNet] $best_net
    $clock_pin disconnect
    $clock_pin connect $best_net
  }
  puts "SKEW [$root getName] [llength $registers] registers [format %+.3f [expr {-$start}]] ns, [format %+.3f [expr {-[branch_late $root]}]] ns after $steps steps"
}
puts "SKEW $added buffers added"

# The divider now runs ahead of the registers, and its output also feeds the next flop of its scan
# chain. Repair leaves clock nets alone, so a delay cell takes that load off the clock net first.
set divider_net [output_net $divider]
set shift_loads {}
foreach iterm [$divider_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
    lappend shift_loads $iterm
  }
}
if {[llength $shift_loads] > 0} {
  lassign [[[lindex $shift_loads 0] getInst] getLocation] x y
  set shift_net [odb::dbNet_create $block divider_shift_net]
  foreach iterm $shift_loads {
    $iterm disconnect
    $iterm connect $shift_net
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] divider_shift_delay]
  [$delay findITerm A] connect $divider_net
  [$delay findITerm X] connect $shift_net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# OFFSETS REACHED
set offsets {}
foreach root $roots {
  lassign [sinks_below [branch_net $root]] registers - macro_pins
  if {[llength $registers] == 0} {
    continue
  }
  set edge [expr {[$root getName] eq [$divider getName] ? [get_property [get_clocks out_clk] period] / 2 : 0.0}]
  set registers_mean [expr {[mean_arrival $registers] - $edge}]
  set line "SKEW [$root getName] registers [format %+.3f [expr {$registers_mean - $reference}]] ns"
  if {[llength $macro_pins] > 0} {
    set offset [expr {$reference - [mean_arrival $macro_pins]}]
    lappend offsets $offset
    append line ", macro [format %.3f $offset] ns ahead"
  }
  puts $line
}
puts "SKEW macro offsets [format %.3f [tcl::mathfunc::min {*}$offsets]] to [format %.3f [tcl::mathfunc::max {*}$offsets]] ns"

# Branch roots hung on an ancestor net can take it over the kit's fanout of 8.
split_clock_fanout skew

join_fences
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/skew_placement.rpt
save_stage 6_2_skew
