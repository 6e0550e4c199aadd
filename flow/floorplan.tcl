source flow/setup.tcl

# NETLIST
foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design icefisher

# AREAS FROM THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set column_floor 0.0
set channel 50.0
set row_height 3.78
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set column_floor [expr {$column_floor + ceil($height / $row_height) * $row_height + $channel}]
    incr macro_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macro_count != 10} {
  utl::error FLW 10 "expected 10 SRAM macros, found $macro_count"
}

# DIE WIDTH FROM THE SOUTH EDGE
# IOVDD and IOVSS break Cnt.b where they abut, so the south edge gets one filler between them.
set sealring_offset 70.0
set bondpad 70.0
set pad_length 180.0
set pad_width 80.0
set south_pads [llength [get_cells -regexp {u_pad_(adc_.*|out_.*|(io)?v(dd|ss)_s[0-9]+)}]]
set south_fillers 1
set filler_width 10.0
set ring_depth [expr {$sealring_offset + $bondpad + $pad_length}]
set die_width [expr {2 * $ring_depth + $south_pads * $pad_width + $south_fillers * $filler_width}]

# CORE
# The 30 um between pad ring and rows hold the core ring (about 17 um) and its straps to the pads.
set core_margin 30.0
set site_width 0.48
set core_lx [expr {ceil(($ring_depth + $core_margin) / $site_width) * $site_width}]
set core_width [expr {floor(($die_width - 2 * ($ring_depth + $core_margin)) / $site_width) * $site_width}]
set core_ux [expr {$core_lx + $core_width}]

set utilization 0.52
set height_for_utilization [expr {($cell_area + $macro_area) / ($utilization * $core_width)}]
set core_height [expr {max($height_for_utilization, $column_floor)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_ly [expr {ceil(($ring_depth + $core_margin) / $row_height) * $row_height}]
set core_uy [expr {$core_ly + $core_height}]
set die_height [expr {ceil($core_uy + $ring_depth + $core_margin)}]

puts "FLOORPLAN standard cells      [format %10.0f $cell_area] um2"
puts "FLOORPLAN macros              [format %10.0f $macro_area] um2 in $macro_count"
puts "FLOORPLAN south edge          $south_pads pads, $south_fillers filler of $filler_width um"
puts "FLOORPLAN die width           [format %10.2f $die_width] um"
puts "FLOORPLAN core width          [format %10.2f $core_width] um"
puts "FLOORPLAN height at [expr {round($utilization * 100)}]%        [format %10.2f $height_for_utilization] um"
puts "FLOORPLAN macro column floor  [format %10.2f $column_floor] um"
puts "FLOORPLAN core height         [format %10.2f $core_height] um"
puts "FLOORPLAN die height          [format %10.2f $die_height] um"
puts "FLOORPLAN utilization         [format %10.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
if {$column_floor > $height_for_utilization} {
  utl::warn FLW 11 "the macro column sets the core height, not the utilization"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 across, 0.42 along the rows), because the kit's
# tracks miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $flow_dir/1_1_die.odb
