# Scan ports outside shift

# The chains carry nothing that functional logic reads, and the tester ignores their ends, so the scan ports are
# bounded like asynchronous pins to keep their wires in reach
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in]
# Nothing samples the scan inputs outside shift, so they have no hold check
set_false_path -hold -from [get_ports scan_in]
# The scan outputs show functional registers outside shift and nothing samples them, so they get the same bound
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out]
# Nothing samples the scan outputs outside shift, so they have no hold check
set_false_path -hold -to [get_ports scan_out]
