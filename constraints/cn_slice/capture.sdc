# Slice, scan capture mode (test_mode = 1, scan_en = 0)

set clk_period 8.0
source constraints/cn_slice/clock.sdc

# test_mode is static and high in every test mode
set_case_analysis 1 [get_ports test_mode]

source constraints/cn_slice/electrical.sdc
source constraints/cn_slice/reset.sdc
source constraints/cn_slice/ports.sdc

# The fall of scan_en is the capture request, which the top synchronizes. It must settle at every scan enable within
# one core period, of which the slice has 3 ns from its pin and the top the other 5 ns.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports scan_en]
# The top's synchronizers retime the fall, so it has no hold check
set_false_path -hold -from [get_ports scan_en]
