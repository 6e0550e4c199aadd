# The worst functional input path and the worst read path of every macro, func mode, slow corner.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $env(SRAM_NETLIST)
link_design icefisher
read_spef $env(SRAM_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PATHS
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  puts "MACRO $name"
  set inputs {}
  foreach pin {A_ADDR A_DIN A_MEN A_WEN A_REN} {
    set inputs [concat $inputs [get_pins -quiet $name/${pin}*]]
  }
  report_checks -path_delay max -to $inputs -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -through [get_pins $name/A_DOUT*] -fields {slew cap fanout} -digits 3
}
