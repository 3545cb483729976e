# Slice, functional mode (test_mode = 0, scan_en = 0)

set clk_period 8.0
source constraints/cn_slice/clock.sdc

# test_mode is static and low in functional use, so the Q buffer's clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

source constraints/cn_slice/electrical.sdc
source constraints/cn_slice/reset.sdc
source constraints/cn_slice/ports.sdc
