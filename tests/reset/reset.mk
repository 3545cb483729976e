# Reset benches. reset_tb: from an all-X start no control output of the top is unknown after a reset ends, on the RTL
# and on the layout's netlists (SCAN_STAGE and the netlist rules of tests/scan/scan.mk, included first), and the
# deliberate failure with hresetn left floating. reset_cases_tb: each reset alone and all together in mid-traffic,
# the first access after each reset, a random start state, and reset pulses over the register loop and the TAP's
# BIST handshake, on both, with its own deliberate failures.

RESET_DIR = $(BUILD)/reset
RESET_BENCH = tests/reset/reset_tb.sv
reset_rtl_files = $(SIM_MODELS) $(ldpc_dec_FILES) $(RESET_BENCH)
reset_netlist_files = $(SIM_CELL_MODELS) $(SIM_SRAM_CORES) $(SIM_SRAM_MACROS) $(SCAN_NETLISTS)

.PHONY: reset-rtl reset-netlist reset-x-rtl reset-x-netlist reset-undriven reset-check

reset-rtl: reset-x-rtl reset-cases-rtl
reset-netlist: reset-x-netlist reset-cases-netlist

reset-x-rtl:
	@mkdir -p $(RESET_DIR)
	$(call simulate_check,reset_tb,$(reset_rtl_files),,$(RESET_DIR)/rtl.log,RESET PASS,rtl)

reset-x-netlist: $(SCAN_NETLISTS)
	@mkdir -p $(RESET_DIR)
	$(call simulate_check,reset_tb,$(reset_netlist_files) $(RESET_BENCH),,\
		$(RESET_DIR)/netlist_$(SCAN_STAGE).log,RESET PASS,netlist)

reset-undriven:
	@mkdir -p $(RESET_DIR)
	@if ( $(call simulate_check,reset_tb,$(reset_rtl_files),+undriven=hresetn,$(RESET_DIR)/undriven.log,\
		RESET PASS,rtl) ) > /dev/null; then echo "the bench passed a floating hresetn"; exit 1; fi
	@grep -m1 -E '^ERROR.*host outputs unknown' $(RESET_DIR)/undriven.log
	@echo "the bench caught the floating hresetn"

# Reset cases. The random start draws the top's flops from a seed: on the RTL the simulator runs the top in two
# states, and on a netlist the cells' sequential tables start random.
RESET_CASES_BENCH = tests/reset/reset_cases_tb.sv
RESET_CASES := alone together loop tap
RESET_RANDOM_SEED := 11
reset_cases_rtl_files = $(SIM_MODELS) $(ldpc_dec_FILES) tb/tap_driver.sv $(RESET_CASES_BENCH)
reset_cases_netlist_files = $(reset_netlist_files) tb/tap_driver.sv $(RESET_CASES_BENCH)
reset_random_rtl = +random_start --two-state=random:$(RESET_RANDOM_SEED) --two-state-module ldpc_dec
reset_random_netlist = +random_start -initreg random:$(RESET_RANDOM_SEED)

# $(call reset_cases,FILES,KIND,LOG_PREFIX,OPTIONS,RANDOM_OPTIONS)
define reset_cases
@mkdir -p $(RESET_DIR)
@status=0; for name in $(RESET_CASES) random; do \
	if [ $$name = random ]; then args="+case=together $(5)"; else args="+case=$$name"; fi; \
	start=$$(date +%s); echo "reset case $$name ($(2))"; \
	( $(call simulate_check,reset_cases_tb,$(1),$(4) $$args,$(RESET_DIR)/$(3)_$$name.log,RESET CASES PASS,$(2)) ) \
		|| status=1; \
	echo "reset case $$name ($(2)): $$(( $$(date +%s) - start )) s"; \
done; exit $$status
endef

.PHONY: reset-cases-rtl reset-cases-netlist reset-cases-bad

reset-cases-rtl:
	$(call reset_cases,$(reset_cases_rtl_files),rtl,cases_rtl,-DRESET_PROBES +probes,$(reset_random_rtl))

reset-cases-netlist: $(SCAN_NETLISTS)
	$(call reset_cases,$(reset_cases_netlist_files),netlist,cases_netlist_$(SCAN_STAGE),,$(reset_random_netlist))

# Each check of the reset cases fails on a bad input: a port that takes transfers during the core reset, an AHB or
# TAP access one edge before the first cycle after its reset, and hresetn left out at power-on from a start state
# (seed 5) that holds no reset in the AHB registers.
RESET_BAD_RUNS := ready_in_reset early_access skip_hresetn
reset_bad_ready_in_reset = +case=alone +bad=ready_in_reset
reset_bad_ready_in_reset_error = core port open in reset
reset_bad_early_access = +case=alone +bad=early_access
reset_bad_early_access_error = CONTROL in the first cycle after power-on reads 00000000
reset_bad_skip_hresetn = +case=together +random_start +skip_reset=hresetn --two-state=random:5 --two-state-module ldpc_dec
reset_bad_skip_hresetn_error = CONTROL in the first cycle after power-on reads

reset-cases-bad:
	@mkdir -p $(RESET_DIR)
	@status=0; $(foreach run,$(RESET_BAD_RUNS),\
		if ( $(call simulate_check,reset_cases_tb,$(reset_cases_rtl_files),$(reset_bad_$(run)),\
			$(RESET_DIR)/bad_$(run).log,RESET CASES PASS,rtl) ) > /dev/null; then \
			echo "reset cases passed the bad input $(run)"; status=1; \
		elif grep -m1 -E '^ERROR.*$(reset_bad_$(run)_error)' $(RESET_DIR)/bad_$(run).log; then \
			echo "reset cases caught the bad input $(run)"; \
		else echo "reset cases failed on $(run) without the expected error"; status=1; fi;) \
	exit $$status

reset-check: reset-rtl reset-netlist reset-undriven reset-cases-bad
