# Functional ports in shift

# In shift the tester holds the functional inputs and ignores the functional outputs, so these ports are bounded
# like asynchronous pins to keep their wires in reach
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {llr_valid llr_data llr_tag llr_last desc_valid desc_data
                                                          out_ready hsel haddr htrans hwrite hsize hburst hprot
                                                          hwdata hready}]
# Nothing is sampled from the functional inputs in shift, so they have no hold check
set_false_path -hold -from [get_ports {llr_valid llr_data llr_tag llr_last desc_valid desc_data out_ready hsel haddr
                                       htrans hwrite hsize hburst hprot hwdata hready}]
# The functional outputs show shifting registers that nothing samples, so they get the same bound
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {llr_ready desc_ready out_valid out_data out_last out_tag
                                                        out_status hreadyout hrdata hresp irq}]
# Nothing samples the functional outputs in shift, so they have no hold check
set_false_path -hold -to [get_ports {llr_ready desc_ready out_valid out_data out_last out_tag out_status hreadyout
                                     hrdata hresp irq}]
