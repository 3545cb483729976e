# Slice clock

# clk is clk_core in functional, capture and BIST modes, and the slice's own shift clock in scan shift
create_clock -name clk -period $clk_period [get_ports clk]

# Setup uncertainty is 3% of the period
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
