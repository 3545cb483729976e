# Test access port, timed in every mode

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

set_input_delay {*}$outside -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]

# TDO changes on the falling edge of tck, so its budget is taken against that edge
set_output_delay {*}$outside -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports tdo]
