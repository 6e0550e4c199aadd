set views_dir $::env(VIEWS_DIR)
set corners $::env(CORNERS)
set problems 0

proc problem {message} {
  puts "VIEWS: $message"
  incr ::problems
}

# PRESENCE
foreach name $::env(VIEW_FILES) {
  set path $views_dir/$name
  if {![file isfile $path] || [file size $path] == 0} {
    problem "$name is missing or empty"
  }
}

# LIBERTY
# Each model reads back on its own, and the corners order every clock-to-output delay as the
# cells do: fast below typical below slow.
proc first_values {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach {match value} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("\s*([-0-9.]+)} $body] {
    lappend values $value
  }
  return $values
}

set delays [dict create]
foreach corner $corners {
  set lib $views_dir/icefisher_$corner.lib
  if {![file isfile $lib]} {
    continue
  }
  tee -variable messages [list read_liberty $lib]
  if {[regexp {\[(WARNING|ERROR) } $messages] || [get_lib_cells -quiet icefisher_$corner/icefisher] eq ""} {
    problem "[file tail $lib] does not read back cleanly"
    continue
  }
  set source [open $lib]
  set text [read $source]
  close $source
  foreach pin {sts_pps sts_irq sts_lock spi_miso} {
    set values [first_values $text $pin]
    if {[llength $values] == 0} {
      problem "[file tail $lib] has no delay table on $pin"
    }
    dict set delays $pin $corner $values
  }
}
dict for {pin by_corner} $delays {
  set order [lsort -real -index 1 [lmap {corner values} $by_corner {list $corner [tcl::mathfunc::max {*}$values]}]]
  if {[lmap entry $order {lindex $entry 0}] ne {fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C}} {
    problem "the delays of $pin are not ordered by corner: $order"
  }
  puts "VIEWS $pin, largest delay at the least load: [join [lmap entry $order {format {%s %.3f ns} {*}$entry}] {, }]"
}

# SPEF
# The three files name the design and hold the same nets.
set counts {}
foreach corner $corners {
  set spef $views_dir/icefisher_$corner.spef
  if {![file isfile $spef]} {
    continue
  }
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regexp -line {^\*DESIGN "icefisher"$} $text]} {
    problem "[file tail $spef] names no design icefisher"
  }
  set nets [regexp -all -line {^\*D_NET } $text]
  if {$nets == 0 || ![regexp {\*END\s*$} $text]} {
    problem "[file tail $spef] holds $nets nets or ends early"
  }
  lappend counts $nets
}
if {[llength [lsort -unique $counts]] > 1} {
  problem "the SPEF files hold different numbers of nets: $counts"
}
puts "VIEWS SPEF nets per corner: [join $counts {, }]"

if {$problems > 0} {
  utl::error FLW 150 "$problems problems with the views in $views_dir"
}
puts "VIEWS PASS: [llength $::env(VIEW_FILES)] views in $views_dir"
