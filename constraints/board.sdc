# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# LOADS
# Every output pin sees the 10 pF board load that the output port is specified with, except MISO.
# No tri-state pad of the kit is characterised beyond 10 pF, and MISO's pad adds 0.25 pF of its
# own, so MISO is held to 8 pF: one SPI master input of up to 5 pF and about 3 pF of board trace.
set_load 10 [all_outputs]
set_load 8 [get_ports spi_miso]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
