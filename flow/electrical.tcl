# ELECTRICAL CHECKS
# Slew, capacitance and fanout violations, as sign-off counts them: antenna diodes are no loads in
# the fanout check, so it runs with them off their nets (they go back after it), and the output
# pads' board pins, which drive the board's load inside their delay tables, are counted apart
# (sign-off's timing.macro_pin entry). Returns the two counts.
proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  report_check_types -max_fanout -violators >> $report
  foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
  }
  set file [open $report]
  set text [read $file]
  close $file
  set violations 0
  set board_pins 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line - pin]} {
      if {[regexp {^u_pad_[^/]+/pad$} $pin]} {
        incr board_pins
      } else {
        incr violations
      }
    }
  }
  return [list $violations $board_pins]
}
