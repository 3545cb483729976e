# Reset benches: from an all-X start no control output of the top is unknown after a reset ends, on the RTL and on
# the layout's netlists (SCAN_STAGE and the netlist rules of tests/scan/scan.mk, included first), and the deliberate failure with hresetn left floating.

RESET_DIR = $(BUILD)/reset
RESET_BENCH = tests/reset/reset_tb.sv
reset_rtl_files = $(SIM_MODELS) $(ldpc_dec_FILES) $(RESET_BENCH)

.PHONY: reset-rtl reset-netlist reset-undriven reset-check

reset-rtl:
	@mkdir -p $(RESET_DIR)
	$(call simulate_check,reset_tb,$(reset_rtl_files),,$(RESET_DIR)/rtl.log,RESET PASS,rtl)

reset-netlist: $(SCAN_NETLISTS)
	@mkdir -p $(RESET_DIR)
	$(call simulate_check,reset_tb,$(SIM_CELL_MODELS) $(SIM_SRAM_CORES) $(SIM_SRAM_MACROS) $(SCAN_NETLISTS) \
		$(RESET_BENCH),,$(RESET_DIR)/netlist_$(SCAN_STAGE).log,RESET PASS,netlist)

reset-undriven:
	@mkdir -p $(RESET_DIR)
	@if ( $(call simulate_check,reset_tb,$(reset_rtl_files),+undriven=hresetn,$(RESET_DIR)/undriven.log,\
		RESET PASS,rtl) ) > /dev/null; then echo "the bench passed a floating hresetn"; exit 1; fi
	@grep -m1 -E '^ERROR.*host outputs unknown' $(RESET_DIR)/undriven.log
	@echo "the bench caught the floating hresetn"

reset-check: reset-rtl reset-netlist reset-undriven
