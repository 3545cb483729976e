`verilator_config
// Kit models and generated cell models are not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/slice_unit/cells.v"
lint_off -file "*/sg13g2_slgcp_1.v"
// The package serves every unit, and the two-port wrapper leaves port A's read data open
lint_off -rule UNUSEDPARAM -file "*/rtl/ldpc_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sram_2p.sv" -match "*macro_dout_a*"
