# Slice, scan capture mode (test_mode = 1, scan_en = 0)

set clk_period 8.0
source constraints/cn_slice/clock.sdc

# test_mode is static and high in every test mode
set_case_analysis 1 [get_ports test_mode]
# The fall of scan_en is the capture request, which the top synchronizes and bounds from its own pin through the
# slice's scan enables. The slice is timed with scan_en already low during the two capture pulses.
set_case_analysis 0 [get_ports scan_en]

source constraints/cn_slice/electrical.sdc
source constraints/cn_slice/reset.sdc
source constraints/cn_slice/ports.sdc
