set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set func_sdc $::env(FUNC_SDC)
set work_dir $::env(WORK_DIR)

# LIBERTY
# One corner alone: with several loaded, the model's arcs take the worst of them, so the fast
# model would carry the slow corner's clock-to-output. The SRAM views have no -40 C corner, so the
# fast corner takes their -55 C one.
set libraries {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  utl::error FLW 120 "unknown corner $corner"
}
lassign [dict get $libraries $corner] stdcell io sram
read_liberty $platform/lib/$stdcell.lib
read_liberty $platform/lib/$io.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_$sram.lib
}
read_db $flow_dir/final.odb

# PARASITICS
# The kit's extraction rules hold a single process model. As in sign-off, every capacitance is
# scaled by 1.12 at the slow corner and by 0.88 at the fast one, through the SPEF's unit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $views_dir/icefisher_$corner.spef
write_spef $spef.part
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]
set source [open $spef.part]
set text [read $source]
close $source
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
  utl::error FLW 128 "no capacitance unit to scale in $spef.part"
}
set copy [open $spef.part w]
puts -nonewline $copy $text
close $copy
read_spef $spef.part

# CONSTRAINTS
# The model is written from the func SDC less two things. A driving cell on the clock ports would
# be counted into every arc. The forwarded clock on out_stb would give that port an arc from
# itself: the output port runs on a clock divided inside the chip, which no model arc can relate
# to a pin, so out_d and out_stb get none, and their timing stays with the chip's own SDC.
set source [open $func_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach command [split $text "\n"] {
  if {[regexp {^set_driving_cell|-name out_stb|-clock out_stb} $command]} {
    puts "MODEL SDC drops: $command"
    continue
  }
  lappend kept $command
}
set model_sdc $work_dir/func_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set lib $views_dir/icefisher_$corner.lib
write_timing_model -library_name icefisher_$corner -cell_name icefisher $lib.part

# CHECKS
# The SPEF must annotate every net with wires. Drivers left out are open outputs and the pad nets,
# whose bond pad meets the pad pin by abutment.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set unrouted 0
set missed {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    lappend missed $name
  }
}
if {[llength $missed] > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts [join [lrange $missed 0 19] "\n"]
  utl::error FLW 121 "$spef leaves [llength $missed] routed nets unannotated"
}

# The model must hold its corner's conditions, a pin for each port, and arcs on every signal port
# but the untimed ones: tst_mode and tst_scan_en are held by case analysis, and the output port has
# no arcs (above). The library is read back in a session of its own, since this one holds it already.
set source [open $lib.part]
set text [read $source]
close $source
regexp {^[a-z]+_([0-9])p([0-9]+)V_(m?)([0-9]+)C$} $corner -> volts hundredths minus degrees
regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
set corner_voltage $volts.$hundredths
set corner_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
if {abs($voltage - $corner_voltage) > 0.001 || abs($temperature - $corner_temperature) > 0.1} {
  utl::error FLW 123 "$lib is characterised at $voltage V and $temperature C, not at $corner"
}
if {[regexp -nocase {\m(nan|inf)\M} $text]} {
  utl::error FLW 124 "$lib holds values that are not numbers"
}
set arcs [dict create]
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin 0
  } elseif {$pin ne "" && [regexp {timing_type\s*:} $line]} {
    dict incr arcs $pin
  }
}
set untimed {tst_mode tst_scan_en out_stb out_d[0] out_d[1] out_d[2] out_d[3]}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $arcs $name]} {
    utl::error FLW 125 "$lib has no pin $name"
  }
  set timed [expr {[$bterm getSigType] ni {POWER GROUND} && $name ni $untimed}]
  if {$timed != ([dict get $arcs $name] > 0)} {
    utl::error FLW 126 "$lib pin $name has [dict get $arcs $name] arcs"
  }
  incr count [dict get $arcs $name]
  dict unset arcs $name
}
if {[dict size $arcs] > 0} {
  utl::error FLW 127 "$lib has pins that are not ports: [dict keys $arcs]"
}

file rename -force $spef.part $spef
file rename -force $lib.part $lib
puts "VIEW [file tail $lib]: $count arcs on [llength [$block getBTerms]] pins, $voltage V, $temperature C"
puts "VIEW [file tail $spef]: every routed net annotated, $unrouted drivers without wires"
