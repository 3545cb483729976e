# Top level, scan capture mode (test_mode = 1, scan_en = 0)

source constraints/ldpc_dec/clocks.sdc

# test_mode is static and high in every test mode, so the reset synchronizers are bypassed and the capture gates
# pass exactly the two pulses that their controllers allow
set_case_analysis 1 [get_ports test_mode]
# In capture the group clock muxes pass the functional clocks through the capture gates. Their selects are registers
# that change only while the gates are closed and the stagger sequencer rests at phase 0.
set_case_analysis 0 [get_pins {u_clock/u_mux_core/u_cell/S u_clock/u_mux_hclk/u_cell/S
                               u_clock/u_mux_slice0/u_cell/S u_clock/u_mux_slice1/u_cell/S
                               u_clock/u_mux_slice2/u_cell/S u_clock/u_mux_slice3/u_cell/S}]

source constraints/ldpc_dec/electrical.sdc

source constraints/ldpc_dec/ports.sdc
source constraints/ldpc_dec/tap_ports.sdc
source constraints/ldpc_dec/scan_ports_unused.sdc

source constraints/ldpc_dec/crossings.sdc

# scan_en stays free here because its fall is the capture request. The capture controllers synchronize it and open
# their gates two core cycles later, so it must settle at every scan enable within one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
# The slices take 3 ns of that period from their own pins, so the top has 5 ns up to them. Read flat, with the
# slices' netlists in place, the whole period runs on to their scan enables.
set slice_scan_enable_pins [get_pins -quiet u_slice*/scan_en -filter "is_hierarchical == 0"]
if {[llength $slice_scan_enable_pins]} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en] -to $slice_scan_enable_pins
}
# The synchronizers retime the fall of scan_en, so it has no hold check
set_false_path -hold -from [get_ports scan_en]
