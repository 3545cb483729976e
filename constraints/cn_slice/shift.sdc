# Slice, scan shift mode (test_mode = 1, scan_en = 1)

# clk is the slice's group shift clock: three tck periods
set clk_period 150.0
source constraints/cn_slice/clock.sdc

# test_mode is static and high in every test mode
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset inactive while it shifts, since a reset would clear the chains
set_case_analysis 1 [get_ports rst_n]

source constraints/cn_slice/electrical.sdc
source constraints/cn_slice/reset.sdc
source constraints/cn_slice/scan_ports.sdc
source constraints/cn_slice/ports_unused.sdc
