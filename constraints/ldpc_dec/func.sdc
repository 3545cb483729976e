# Top level, functional mode (test_mode = 0, scan_en = 0)

source constraints/ldpc_dec/clocks.sdc

# test_mode is static and low in functional use, so the capture gates stay open and the reset synchronizers are used
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# The group clock muxes pass the functional clocks. Their selects are registers that change only while the capture
# gates are closed and the stagger sequencer rests at phase 0, so each mode holds them at its own value.
set_case_analysis 0 [get_pins {u_clock/u_mux_core/u_cell/S u_clock/u_mux_hclk/u_cell/S
                               u_clock/u_mux_slice0/u_cell/S u_clock/u_mux_slice1/u_cell/S
                               u_clock/u_mux_slice2/u_cell/S u_clock/u_mux_slice3/u_cell/S}]

source constraints/ldpc_dec/electrical.sdc

source constraints/ldpc_dec/ports.sdc
source constraints/ldpc_dec/tap_ports.sdc
source constraints/ldpc_dec/scan_ports_unused.sdc

source constraints/ldpc_dec/crossings.sdc
