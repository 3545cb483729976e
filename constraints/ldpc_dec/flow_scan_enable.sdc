# Top level, layout flow only: read after the functional constraints

# Functional mode holds scan_en low, so timing repair would leave its tree to the fanout limits alone (run r009:
# 7.8 ns to a slice's pin through the smallest buffers). The flow frees it and bounds it as capture mode does, so
# that the repair builds the tree. Sign-off's modes keep their own case analysis.
unset_case_analysis [get_ports scan_en]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
# The slices take 3 ns of the core period from their own pins
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_slice*/scan_en]
# The capture controllers synchronize scan_en, and in shift it is held high
set_false_path -hold -from [get_ports scan_en]
