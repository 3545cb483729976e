# Reset pin, in every mode

# The reset asserts asynchronously and is released through the slice's own synchronizer, so it keeps only a bound.
# In test modes it reaches every register straight from the pin, within 3 ns of the core period that the top
# shares with the slice.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
# A synchronized release has no hold relation with clk
set_false_path -hold -from [get_ports rst_n]
