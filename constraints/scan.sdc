set here [file dirname [info script]]
source $here/scan_clk.sdc

# CASE ANALYSIS
# Scan mode: the test clock muxes select sys_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports tst_mode]

# The tester holds the ADC and SPI clock pins low, since the muxes replace both clocks by scan_clk.
set_case_analysis 0 [get_ports {adc_clk spi_sclk}]

source $here/board.sdc
source $here/tester.sdc
