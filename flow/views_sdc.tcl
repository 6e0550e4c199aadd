source flow/setup.tcl
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set config $::env(CONFIG)

# MODE FILES
set source [open $config]
set text [read $source]
close $source
set table ""
set name ""
set files {}
foreach line [split $text "\n"] {
  if {[regexp {^\[+([a-z._]+)\]+} $line -> table]} {
    set name ""
    continue
  }
  if {$table eq "mode"} {
    regexp {^name = "(.*)"} $line -> name
    if {$name eq $mode && [regexp {^sdc = \[(.*)\]} $line -> list]} {
      set files [regexp -all -inline {[^", ]+} $list]
    }
  }
}
if {[llength $files] == 0} {
  utl::error FLW 111 "$config names no SDC for mode $mode"
}

# FLAT COPY
# Each `source $here/NAME` is replaced by that file's text between two comment lines, so the copy
# reads the same from any folder.
proc flatten {path} {
  if {![file isfile $path]} {
    utl::error FLW 112 "$path not found"
  }
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set result [list "# BEGIN $path"]
  foreach line $lines {
    if {[string trim $line] eq {set here [file dirname [info script]]}} {
      continue
    }
    if {[regexp {^\s*source\s+\$here/(\S+)\s*$} $line -> name]} {
      lappend result {*}[flatten [file dirname $path]/$name]
      continue
    }
    if {[regexp {\$here|info script|^\s*source\s} $line]} {
      utl::error FLW 113 "$path: cannot flatten: $line"
    }
    lappend result $line
  }
  lappend result "# END $path"
  return $result
}

set lines {}
foreach file $files {
  lappend lines {*}[flatten $file]
}
set part $views_dir/icefisher_$mode.sdc.part
set copy [open $part w]
puts $copy "# $mode mode, flattened by flow/views_sdc.tcl from [join $files {, }] as named in $config"
puts $copy [join $lines "\n"]
close $copy

# CHECK
# The copy must read on the routed netlist as cleanly as the stage scripts need it to.
load_stage final
read_constraints $part
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  utl::error FLW 114 "$part defines no clock"
}
file rename -force $part $views_dir/icefisher_$mode.sdc
set sources [llength [lsearch -all -regexp $lines {^# BEGIN }]]
puts "VIEW icefisher_$mode.sdc: [llength $lines] lines from $sources files, clocks: [lmap clock [all_clocks] {get_name $clock}]"
