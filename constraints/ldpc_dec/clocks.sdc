# Functional and test clocks of the top level

create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name hclk -period 16.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk tck}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
