# Scan ports in shift: 25 ns against the slice's shift clock, as at the top

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 25.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 25.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
