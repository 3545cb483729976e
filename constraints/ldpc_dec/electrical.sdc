# Drivers and loads at the block's ports

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core tck}]
set_load 0.020 [all_outputs]

# hclk comes with the AHB-Lite pins and takes their driver while that interface is timed
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports hclk]
