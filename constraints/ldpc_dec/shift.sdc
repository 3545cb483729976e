# Top level, scan shift mode (test_mode = 1, scan_en = 1)

source constraints/ldpc_dec/clocks.sdc
source constraints/ldpc_dec/shift_clocks.sdc

# test_mode is static and high in every test mode, so the reset synchronizers are bypassed and scan drives the
# resets from the pins
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while it shifts, since a reset would clear the chains and the sequencer
set_case_analysis 1 [get_ports {rst_core_n hresetn trst_n}]
# In shift the group clock muxes pass the staggered shift clocks: group 0 to the top, groups 1 to 4 to the slices.
# Their selects are registers that change only while the capture gates are closed and the sequencer rests.
set_case_analysis 1 [get_pins {u_clock/u_mux_core/u_cell/S u_clock/u_mux_hclk/u_cell/S
                               u_clock/u_mux_slice0/u_cell/S u_clock/u_mux_slice1/u_cell/S
                               u_clock/u_mux_slice2/u_cell/S u_clock/u_mux_slice3/u_cell/S}]

source constraints/ldpc_dec/electrical.sdc
# In shift hclk is a plain clock pin and takes the clock pins' driver
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports hclk]

source constraints/ldpc_dec/scan_ports.sdc
source constraints/ldpc_dec/tap_ports.sdc
source constraints/ldpc_dec/ports_unused.sdc

source constraints/ldpc_dec/crossings.sdc

# In shift the host and core trees both carry shift_clk_g0, about 2 ns apart, and the register loop's words cross
# between them. Every scan flop then loads its scan input (the cell's next state is SCD while SCE is high), so the
# data pins at these crossings capture nothing; the chains cross between the trees through lockup latches.
# make check-exceptions shows on the netlist that every path they cover ends at such a D pin.
set_false_path -hold -from [get_cells {u_regs/u_host/*}] -to [get_cells {u_regs/u_core/*}]
set_false_path -hold -from [get_cells {u_regs/u_core/*}] -to [get_cells {u_regs/u_host/*}]
