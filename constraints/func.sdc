set here [file dirname [info script]]
source $here/clocks.sdc

# CASE ANALYSIS
# Application mode: no scan, no shift, and every macro on its functional port.
set_case_analysis 0 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_scan_en]
set_case_analysis 0 [get_pins {u_core.*.u_collar.bist_en$*/Q}]

# The test clock inputs of the clock muxes are cut as well. Case analysis already deselects them,
# but check_setup still counts sys_clk at every flop behind the muxes.
set_disable_timing [get_pins {u_core.u_clocks_resets.u_*_clk_mux.u_mux/A1}]

source $here/board.sdc
source $here/adc.sdc
source $here/spi.sdc
source $here/out_port.sdc
source $here/status.sdc
source $here/reset.sdc
