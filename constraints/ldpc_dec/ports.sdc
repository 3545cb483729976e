# Budgets of the functional interfaces

# Every budget counts from the mean arrival of its clock at the block's own port registers, so that neighbours can
# balance their clocks to that arrival. Before the clock tree is built at_mean_arrival gives the plain clock.
source /opt/signoff/sdc.tcl

proc budget {clock delay ports} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# LLR input and descriptors, west edge: 40% and 55% of clk_core
budget clk_core 3.2 {llr_valid llr_ready llr_data llr_tag llr_last}
budget clk_core 4.4 {desc_valid desc_ready desc_data}

# Decoded output, east edge: 50% of clk_core
budget clk_core 4.0 {out_valid out_ready out_data out_last out_tag out_status}

# AHB-Lite and interrupt, south edge: 45% of hclk
budget hclk 7.2 {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hrdata hresp irq}
