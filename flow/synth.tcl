yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SYNTH_DIR)
set threads $::env(THREADS)
set stdcells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ORDER
# splitnets makes its single-bit wires in the order of a map keyed by the old wires' memory
# addresses, so two runs of one commit put the same wires in a different order, and ABC, which
# reads the logic in that order, then gave a different netlist (about 240,000 differing lines, at
# one thread and also with address-space randomization off). Yosys no longer sorts a design by
# itself; 'write_rtlil -sort' sorts it in place by name. The design is sorted after each
# splitnets and before the cells are numbered, and the sorted checkpoint is kept in the build
# folder.
proc sort_design {checkpoint} {
  write_rtlil -sort $checkpoint
}

# KIT CELLS AND MACROS
read_liberty -lib $stdcells
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach macro $macros {
  read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set package rtl/icefisher_pkg.sv
set sources [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] $package]
read_slang --threads $threads --top icefisher -I rtl --keep-hierarchy --ignore-assertions $package {*}$sources
hierarchy -check -top icefisher

# Pads, macros, clock gates, clock muxes and clock buffers are placed by hand in the RTL.
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

# UNITS
# Each unit stays a module until mapping, so that its cells can be counted and found by name.
# Wrappers and helpers are flattened into the unit that holds them.
set units {adc_if decim sched stack steer track out_port spi_slave regs mbist_ctrl mbist_collar
  mem_slice clocks_resets pps_gen}
foreach module [tee -q -s result.string select -list-mod =A:blackbox %n] {
  if {[regsub {\$.*} $module {}] in $units} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# REGISTER ARRAYS
# Arrays become flops word by word before synth can widen them. A widened array names its flops by
# the wide word (u_engine.v_q[1][15:0] then holds word 2), so the RTL equivalence check pairs
# them with the wrong RTL bits.
yosys proc
memory -nowiden -nordff

# COARSE
# No FSM recoding, for the same reason: a one-hot mbist_ctrl.state_q reuses the binary bits' names.
synth -top icefisher -flatten -booth -nofsm -run :fine

# FINE
# Adders get a Kogge-Stone carry tree, which is faster than a ripple chain at the slow corner.
synth -top icefisher -flatten -booth -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -noabc
opt -purge
techmap -map $platform/cells_latch.v

# REGISTER NAMES
# Each flop takes the name of the register bit that it drives, which the equivalence check and the
# scan stitcher rely on.
splitnets
sort_design $out/split.il
yosys rename -wire t:*DFF*

# FLOPS
# Plain resettable flops only: the physical flow swaps each one for its scan twin.
set flop_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
dfflibmap -liberty $stdcells {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt
setundef -zero

# LOGIC
# ABC gets the core library alone, so no pad cell can stand in for a buffer. Delay cells stay free for
# hold repair. ABC maps for a 4 ns delay target and recovers area below it, and it neither buffers
# nor sizes: placement does both on real wires.
set abc_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $stdcells -constr $out/abc.constr {*}[concat {*}[lmap cell $abc_dont_use {list -dont_use $cell}]] \
  -script "+strash;dch;map,-D,4000;topo;stime,-c"

splitnets
sort_design $out/mapped.il
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CELL COUNT
# Buffers that ABC adds are left out of the count. The flow removes or resizes them anyway.
proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}

set rows {}
foreach module [tee -q -s result.string select -list-mod =A:blackbox %n] {
  set unit [regsub {\$.*} $module {}]
  set path [regsub {^[^$]*\$?icefisher\.?} $module {}]
  set cells [count [list $module/t:sg13g2_* $module/t:sg13g2_IOPad* %d]]
  set buffers [count [list $module/t:sg13g2_buf_* $module/n:\$abc\$* %i]]
  regexp {Chip area for module [^:]*: ([0-9.]+)} [tee -q -s result.string stat -liberty $stdcells $module] -> area
  dict lappend rows $unit [list [expr {$path eq "" ? "icefisher" : $path}] [expr {$cells - $buffers}] $buffers $area]
}

set report [open $out/stat.txt w]
puts $report [format "%-16s %9s %9s %11s %12s" unit instances cells abc_buffers area_um2]
set total_cells 0
set total_buffers 0
set total_area 0
foreach unit [lsort [dict keys $rows]] {
  set cells 0
  set buffers 0
  set area 0
  foreach row [dict get $rows $unit] {
    lassign $row path own added size
    incr cells $own
    incr buffers $added
    set area [expr {$area + $size}]
  }
  puts $report [format "%-16s %9d %9d %11d %12.0f" $unit [llength [dict get $rows $unit]] $cells $buffers $area]
  incr total_cells $cells
  incr total_buffers $buffers
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-16s %9s %9d %11d %12.0f" total "" $total_cells $total_buffers $total_area]
puts $report ""
puts $report "pads [count {t:sg13g2_IOPad*}], macros [count [lmap macro $macros {string cat t:$macro}]]"
puts $report "cells leave out pads, macros and the buffers that ABC added; area is standard cells, those buffers included"
close $report

# NETLIST
# Cells and nets get public names before flattening, so that each keeps its unit's path.
sort_design $out/named.il
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $out/check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/icefisher.v
