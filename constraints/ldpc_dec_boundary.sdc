# Port drivers and loads

# Drive every input, clocks included, from a kit buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 20 fF
set_load 0.020 [all_outputs]
