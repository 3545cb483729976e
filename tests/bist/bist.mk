# Memory BIST benches: the test started from the TAP and from AHB and read back through the same port, on the RTL
# and on the layout's netlists of both levels (SCAN_STAGE and the netlist rules of tests/scan/scan.mk, included
# first), and the deliberate failure with stuck read data bits in two macros.

BIST_DIR = $(BUILD)/bist
BIST_BENCH = tb/ahb_master.sv tb/tap_driver.sv tests/bist/bist_monitor.sv tests/bist/bist_tb.sv
BIST_PORTS := tap ahb
bist_rtl_files = $(SIM_MODELS) $(ldpc_dec_FILES) $(BIST_BENCH)
bist_netlist_files = $(SIM_CELL_MODELS) $(1) $(SIM_SRAM_MACROS) $(SCAN_NETLISTS) $(BIST_BENCH)

# Both start ports side by side, each a run of its own; every run must pass
# $(call bist_runs,FILES,PLUSARGS,LOG_DIR,KIND)
define bist_runs
mkdir -p $(3); start=$$(date +%s); status=0; jobs=""; for port in $(BIST_PORTS); do \
	( $(call simulate_check,bist_tb,$(1),+start=$$port $(2),$(3)/$$port.log,BIST PASS,$(4)) ) \
		> /dev/null 2>&1 & jobs="$$jobs $$!"; \
done; \
for job in $$jobs; do wait $$job || status=1; done; \
for port in $(BIST_PORTS); do \
	echo "start from $$port: $(3)/$$port.log"; \
	grep -E '^ERROR|^\[.*done read after|^BIST accesses at the macro pins|^BIST (PASS|FAIL)' $(3)/$$port.log; \
done; \
echo "wall time $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: bist-rtl bist-netlist bist-bad bist-short bist-check

bist-rtl:
	@$(call bist_runs,$(bist_rtl_files),,$(BIST_DIR)/rtl,rtl)

bist-netlist: $(SCAN_NETLISTS)
	@$(call bist_runs,$(call bist_netlist_files,$(SIM_SRAM_CORES)),,$(BIST_DIR)/$(SCAN_STAGE),netlist)

# Read data bit 17 of the odd bank 3 stuck at 1 and bit 5 of slice 2's second sign macro stuck at 0, in copies of
# the kit's behavioural cores. Both runs must fail, on fail bits 9 and 23 and no other memory.
BIST_BAD_DIR = $(BIST_DIR)/$(SCAN_STAGE)/bad
BIST_STUCK := u_banks.u_odd3.g_512x64.u_macro:17:1,u_slice2.u_sign.g_bank[1].u_sram.g_512x16.u_macro:5:0
BIST_STUCK_BITS := 9 23
BIST_BAD_CORES = $(BIST_BAD_DIR)/RM_IHPSG13_1P_core_stuck.v $(BIST_BAD_DIR)/RM_IHPSG13_2P_core_stuck.v

$(BIST_BAD_DIR)/RM_IHPSG13_1P_core_stuck.v: $(filter %_1P_core_behavioral_bm_bist.v,$(SIM_SRAM_CORES))
$(BIST_BAD_DIR)/RM_IHPSG13_2P_core_stuck.v: $(filter %_2P_core_behavioral_bm_bist_ideal.v,$(SIM_SRAM_CORES))
$(BIST_BAD_CORES): tests/bist/stuck_core.py
	@mkdir -p $(@D)
	python3 tests/bist/stuck_core.py $(filter-out tests/bist/stuck_core.py,$^) -o $@

bist-bad: $(SCAN_NETLISTS) $(BIST_BAD_CORES)
	@if ( $(call bist_runs,$(call bist_netlist_files,tests/bist/bist_faults.sv $(BIST_BAD_CORES)),\
		'+stuck=$(BIST_STUCK)',$(BIST_BAD_DIR),netlist) ) > $(BIST_BAD_DIR)/runs.txt; then \
		cat $(BIST_BAD_DIR)/runs.txt; echo "the bench passed stuck read data bits"; exit 1; \
	fi; cat $(BIST_BAD_DIR)/runs.txt
	@status=0; for port in $(BIST_PORTS); do \
		failed=$$(grep -E '^ ?[0-9]+ +FAIL ' $(BIST_BAD_DIR)/$$port.log | awk '{print $$1}' | tr '\n' ' '); \
		echo "start from $$port: failing memories $$failed"; grep -E '^ ?[0-9]+ +FAIL ' $(BIST_BAD_DIR)/$$port.log; \
		grep -qx 'BIST FAIL: .*' $(BIST_BAD_DIR)/$$port.log || { echo "no FAIL line in $$port.log"; status=1; }; \
		test "$$failed" = "$(BIST_STUCK_BITS) " || { echo "memories $(BIST_STUCK_BITS), and no other, must fail"; status=1; }; \
	done; exit $$status
	@echo "the bench caught both stuck bits"

# The top's last March element cut one word short, in a copy of its BIST controller: every fail bit stays 0, and the
# access counts at the pins of the 13 top macros of 512 words (fail bits 0 to 12), and no other, must fail the run.
BIST_SHORT_DIR = $(BIST_DIR)/short
BIST_SHORT_BITS := 0 1 2 3 4 5 6 7 8 9 10 11 12

bist-short:
	@mkdir -p $(BIST_SHORT_DIR)
	sed -E "s/: \(count == 9'd511\)\);/: (count == ((element == 3'd5) ? 9'd510 : 9'd511)));/" rtl/ldpc_bist.sv \
		> $(BIST_SHORT_DIR)/ldpc_bist.sv
	@! cmp -s rtl/ldpc_bist.sv $(BIST_SHORT_DIR)/ldpc_bist.sv || { echo "the March end was not found to cut"; exit 1; }
	@if ( $(call bist_runs,$(patsubst rtl/ldpc_bist.sv,$(BIST_SHORT_DIR)/ldpc_bist.sv,$(bist_rtl_files)),,$(BIST_SHORT_DIR),rtl) ) \
		> $(BIST_SHORT_DIR)/runs.txt; then \
		cat $(BIST_SHORT_DIR)/runs.txt; echo "the bench passed a March one read short"; exit 1; \
	fi; cat $(BIST_SHORT_DIR)/runs.txt
	@status=0; for port in $(BIST_PORTS); do \
		failed=$$(grep -E '^ ?[0-9]+ +FAIL +0 ' $(BIST_SHORT_DIR)/$$port.log | awk '{print $$1}' | tr '\n' ' '); \
		echo "start from $$port: memories failed on their access counts alone: $$failed"; \
		grep -qx "$$port reads running 0 done 1 fail 0 fail bits 00000000" $(BIST_SHORT_DIR)/$$port.log \
			|| { echo "a fail bit was set"; status=1; }; \
		test "$$failed" = "$(BIST_SHORT_BITS) " || { echo "memories $(BIST_SHORT_BITS), and no other, must fail"; status=1; }; \
	done; exit $$status
	@echo "the bench caught the missing reads"

bist-check: bist-rtl bist-netlist bist-bad bist-short
