# CLOCK BRANCHES
# One line for each branch of the sys_clk tree: the free-running registers, every clock gate and
# every channel buffer. Arrivals are the latest over the loaded corners (max) and the earliest
# (min), at register clock pins and, where the branch clocks a macro, at its clock pin.
proc branch_sinks {net roots} {
  set registers {}
  set macros {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend macros $pin
      } elseif {[dict exists $roots [$inst getName]]} {
        continue
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend registers $pin
      }
    }
  }
  return [list $registers $macros]
}

proc arrival_stats {pins property} {
  set values [lmap pin $pins {get_property [get_pins $pin] $property}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_clock_branches {file} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match channel_clock_* [$inst getName]]} {
      dict set roots [$inst getName] $inst
    }
  }
  set branches [list [list free [[[$block findInst u_pad_sys_clk] findITerm p2c] getNet]]]
  foreach name [lsort [dict keys $roots]] {
    set inst [dict get $roots $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend branches [list $name [$iterm getNet]]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-58s %5s  %-23s %-23s %s" branch regs "max: min mean max" "min: min mean max" "macro clock pin max, min"]
  set reference ""
  foreach branch $branches {
    lassign $branch name net
    lassign [branch_sinks $net $roots] registers macros
    if {[llength $registers] == 0 && [llength $macros] == 0} {
      continue
    }
    set line [format "%-58s %5d " $name [llength $registers]]
    if {[llength $registers] > 0} {
      lassign [arrival_stats $registers arrival_max_rise] low mean high
      if {$reference eq ""} {
        set reference $mean
      }
      append line [format " %6.3f %6.3f %6.3f " $low $mean $high]
      lassign [arrival_stats $registers arrival_min_rise] low mean high
      append line [format " %6.3f %6.3f %6.3f " $low $mean $high]
    } else {
      append line [format " %-23s %-23s" - -]
    }
    if {[llength $macros] > 0} {
      lassign [arrival_stats $macros arrival_max_rise] - slow_macro
      lassign [arrival_stats $macros arrival_min_rise] - fast_macro
      append line [format "  %6.3f %6.3f, %.3f ahead of the free registers" $slow_macro $fast_macro [expr {$reference - $slow_macro}]]
    }
    puts $out $line
  }
  close $out
}
