# INPUT DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# OUTPUT LOADS
set_load 0.02 [all_outputs]
