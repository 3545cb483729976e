# Drivers and loads at the slice's ports

# The top drives every slice input from a buffer at the end of a long wire, and the slice's outputs drive such wires
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.020 [all_outputs]
