# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# LOADS
# Every output pin sees the 10 pF board load that the output port is specified with.
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
