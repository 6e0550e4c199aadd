# One corner per session, so every delay in the SDF belongs to that corner's libraries.
set corner $env(SCAN_CORNER)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The SRAM views exist at -55 C only, so the fast corner takes them for -40 C.
switch -glob $corner {
  slow_* {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set pads sg13g2_io_slow_1p08V_3p0V_125C
    set macros slow_1p08V_125C
  }
  fast_* {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set pads sg13g2_io_fast_1p32V_3p6V_m40C
    set macros fast_1p32V_m55C
  }
  typ_* {
    set cells sg13g2_stdcell_typ_1p20V_25C
    set pads sg13g2_io_typ_1p2V_3p3V_25C
    set macros typ_1p20V_25C
  }
  default {
    puts "scan sdf: unknown corner $corner"
    exit 1
  }
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib

# DESIGN AND PARASITICS
read_verilog $env(SCAN_NETLIST)
link_design icefisher
read_spef $env(SCAN_SPEF)
report_parasitic_annotation

# DELAYS
write_sdf -divider / -digits 4 -no_timestamp $env(SCAN_SDF)
puts "scan sdf: wrote $env(SCAN_SDF) for $corner"
