# Reset pin, in every mode

# The reset asserts asynchronously and is released through the slice's own synchronizer, so it keeps only a bound
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# A synchronized release has no hold relation with clk
set_false_path -hold -from [get_ports rst_n]
