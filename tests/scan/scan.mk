# Scan benches on the layout's netlists: shift flush, shift-capture-shift at several scan_en phases, the chain
# document, and the deliberate failure on a cut chain.
#
# SCAN_STAGE names the layout database of both levels (6_place_detail, or final after routing) and SCAN_FLOW the
# folder that holds it, so that make scan-shift SCAN_STAGE=final runs on the routed netlists.

include tools/sim_checks.mk

SCAN_STAGE ?= 6_place_detail
SCAN_FLOW ?= $(FLOW_DIR)
SCAN_DIR = $(BUILD)/scan/$(SCAN_STAGE)
SCAN_NETLISTS = $(SCAN_DIR)/cn_slice.v $(SCAN_DIR)/ldpc_dec.v
SCAN_TABLES = $(SCAN_DIR)/cn_slice.chains $(SCAN_DIR)/ldpc_dec.chains

# Netlists and traced chains, written from each level's DEF
$(SCAN_DIR)/%.v: $(SCAN_FLOW)/%/$(SCAN_STAGE).def tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	env FLOW_LEVEL=$* FLOW_BLOCKS=$(SCAN_FLOW) SCAN_DEF=$< SCAN_NETLIST=$@ $(OPENROAD) -no_init -exit -threads 2 \
		tests/scan/write_netlist.tcl > $(@D)/$*.netlist.log 2>&1 || { rm -f $@; tail -5 $(@D)/$*.netlist.log; exit 1; }

$(SCAN_DIR)/%.chains: $(SCAN_FLOW)/%/$(SCAN_STAGE).def tests/scan/chains.tcl flow/scan.tcl
	@mkdir -p $(@D)
	env FLOW_LEVEL=$* FLOW_BLOCKS=$(SCAN_FLOW) SCAN_DEF=$< SCAN_TABLE=$@ $(OPENROAD) -no_init -exit -threads 2 \
		tests/scan/chains.tcl > $(@D)/$*.chains.log 2>&1 || { rm -f $@; tail -5 $(@D)/$*.chains.log; exit 1; }
	@tail -1 $(@D)/$*.chains.log

# The chain file, one line a flop, lockup latch and scan output in shift order, and the bench's probe of every
# flop in it
$(SCAN_DIR)/chains.txt: $(SCAN_TABLES) tests/scan/scan_table.py
	python3 tests/scan/scan_table.py chains $(SCAN_TABLES) -o $@

$(SCAN_DIR)/probes.sv: $(SCAN_DIR)/chains.txt tests/scan/scan_table.py
	python3 tests/scan/scan_table.py probes $< -o $@

SCAN_BENCH = tests/scan/scan_tb.sv
scan_files = $(SIM_CELL_MODELS) $(1) $(SIM_SRAM_MACROS) $(2) $(or $(3),$(SCAN_DIR)/probes.sv) $(SCAN_BENCH)

.PHONY: scan-shift scan-shift-broken scan-shift-wrong-file scan-capture scan-doc scan-doc-check \
	scan-doc-check-wrong scan-check

# Shift flush of all 20 chains, which also finds each flop of the chain file at its place, and the chain tables of
# the document held against the same chain file
scan-shift: $(SCAN_NETLISTS) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/probes.sv
	@status=0; \
	( $(call simulate_check,scan_tb,$(call scan_files,$(SIM_SRAM_CORES),$(SCAN_NETLISTS)),\
		+chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/shift.log,SCAN PASS,netlist) ) || status=1; \
	python3 tests/scan/scan_table.py check $(SCAN_DIR)/chains.txt --doc $(SCAN_DOC) || status=1; \
	exit $$status

# The flush must fail on a slice netlist with one flop cut out of its chain 1
scan-shift-broken: $(SCAN_NETLISTS) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/probes.sv
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py $(SCAN_DIR)/cn_slice.v $(SCAN_DIR)/cn_slice.chains \
		-o $(SCAN_DIR)/broken/cn_slice.v
	@if ( $(call simulate_check,scan_tb,$(call scan_files,$(SIM_SRAM_CORES),\
		$(SCAN_DIR)/broken/cn_slice.v $(SCAN_DIR)/ldpc_dec.v),+chains=$(SCAN_DIR)/chains.txt,\
		$(SCAN_DIR)/broken/shift.log,SCAN PASS,netlist) ) > /dev/null; then \
		echo "the flush passed a cut chain"; exit 1; \
	fi
	@failed=$$(grep -oE '^ERROR.*chain scan_in\[[0-9]+\] \(' $(SCAN_DIR)/broken/shift.log | grep -oE '[0-9]+\] \(' \
		| tr -d '] (' | sort -n | tr '\n' ' '); echo "failing chains: $$failed"; \
		test "$$failed" = "1 4 7 10 " || { echo "the cut chain 1 of each slice, and no other, must fail"; exit 1; }
	@echo "the flush caught the cut chain"

# The flush must fail on a chain file that lists 32 flops of chain 12 in reverse order and leaves out the end latch
# of chain 19
scan-shift-wrong-file: $(SCAN_NETLISTS) $(SCAN_DIR)/chains.txt
	@mkdir -p $(SCAN_DIR)/wrong
	python3 tests/scan/scan_table.py damage $(SCAN_DIR)/chains.txt -o $(SCAN_DIR)/wrong/chains.txt
	python3 tests/scan/scan_table.py probes $(SCAN_DIR)/wrong/chains.txt -o $(SCAN_DIR)/wrong/probes.sv
	@if ( $(call simulate_check,scan_tb,$(call scan_files,$(SIM_SRAM_CORES),$(SCAN_NETLISTS),\
		$(SCAN_DIR)/wrong/probes.sv),+chains=$(SCAN_DIR)/wrong/chains.txt,$(SCAN_DIR)/wrong/shift.log,SCAN PASS,\
		netlist) ) > /dev/null; then \
		echo "the flush passed a wrong chain file"; exit 1; \
	fi
	@grep -E '^ERROR.*(differ from the chain file|do not fit)' $(SCAN_DIR)/wrong/shift.log
	@grep -qE '^ERROR.*scan_in\[12\]: [0-9]+ of 727 flops differ from the chain file' $(SCAN_DIR)/wrong/shift.log \
		|| { echo "the reversed flops of chain 12 were not found"; exit 1; }
	@grep -qE '^ERROR.*scan_in\[19\]: .*do not fit a chain without an end latch' $(SCAN_DIR)/wrong/shift.log \
		|| { echo "the missing end latch of chain 19 was not found"; exit 1; }
	@echo "the flush caught the wrong chain file"

# Shift, capture and shift again, with scan_en falling at several phases of tck, clk_core and hclk. The first
# phase writes the reference capture, which every other one must equal. Each phase is
# fall_offset:core_offset:hclk_offset in ns.
SCAN_PHASES := 0:1.3:5.1 29.1:1.3:5.1 13.7:4.9:11.0 37.3:6.2:2.7
scan_phase_args = $(foreach phase,$(1),+fall_offset=$(word 1,$(subst :, ,$(phase))) \
	+core_offset=$(word 2,$(subst :, ,$(phase))) +hclk_offset=$(word 3,$(subst :, ,$(phase))))

scan-capture: $(SCAN_NETLISTS) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/probes.sv
	@status=0; for phase in $(SCAN_PHASES); do \
		set -- $$(echo $$phase | tr ':' ' '); name=capture_$$1_$$2_$$3; \
		if [ $$phase = $(firstword $(SCAN_PHASES)) ]; then \
			compare=+dump=$(SCAN_DIR)/reference_capture.txt; rm -f $(SCAN_DIR)/reference_capture.txt; \
		else compare=+reference=$(SCAN_DIR)/reference_capture.txt; fi; \
		echo "scan_en falling at offset $$1 ns, clk_core at $$2 ns, hclk at $$3 ns"; \
		( $(call simulate_check,scan_tb,$(call scan_files,tb/models/sram_known_start.v,$(SCAN_NETLISTS)),\
			+chains=$(SCAN_DIR)/chains.txt +capture +fall_offset=$$1 +core_offset=$$2 +hclk_offset=$$3 \
			$$compare,$(SCAN_DIR)/$$name.log,SCAN PASS,netlist) ) || status=1; \
		grep -E '^rising edges' $(SCAN_DIR)/$$name.log; \
	done; exit $$status

# Shift-mode timing of the top's scan outputs and end latches, in a session for each corner: on the global route's
# estimate for SCAN_PORT_STAGE=9_route_global, on the flow's extraction for final. The databases are read as they
# stand, so that the check never starts the layout flow.
SCAN_PORT_STAGE ?= final
SCAN_PORT_DIR = $(BUILD)/scan/ports

.PHONY: scan-ports
scan-ports:
	@mkdir -p $(SCAN_PORT_DIR)
	@status=0; for corner in slow fast; do \
		report=$(SCAN_PORT_DIR)/$(SCAN_PORT_STAGE)_$$corner.rpt; rm -f $$report; \
		spef=$$([ $(SCAN_PORT_STAGE) = final ] && echo $(FLOW_DIR)/ldpc_dec/final_$$corner.spef); \
		env FLOW_LEVEL=ldpc_dec FLOW_CORNER=$$corner FLOW_BLOCKS=$(FLOW_DIR) \
			SCAN_DATABASE=$(FLOW_DIR)/ldpc_dec/$(SCAN_PORT_STAGE).odb SCAN_SPEF=$$spef SCAN_REPORT=$$report \
			$(PNR) -no_init -threads 2 -exit tests/scan/port_timing.tcl > $${report%.rpt}.log 2>&1 \
			|| { tail -3 $${report%.rpt}.log; status=1; }; \
		cat $$report 2>/dev/null || status=1; \
	done; exit $$status

# Chain tables of the chain and stagger definition, written from the chain file
SCAN_DOC := doc/scan_chains.rst
scan-doc: $(SCAN_DIR)/chains.txt
	python3 tests/scan/scan_table.py doc $< --doc $(SCAN_DOC)

scan-doc-check: $(SCAN_DIR)/chains.txt
	python3 tests/scan/scan_table.py check $< --doc $(SCAN_DOC)

# The check must fail on a copy of the document with one chain length wrong
scan-doc-check-wrong: $(SCAN_DIR)/chains.txt
	@mkdir -p $(SCAN_DIR)/wrong
	sed -E '/^\.\. begin generated/,/^\.\. end generated/{0,/^     - [0-9]+$$/s/^(     - )([0-9]+)$$/\11\2/}' \
		$(SCAN_DOC) > $(SCAN_DIR)/wrong/scan_chains.rst
	@! cmp -s $(SCAN_DOC) $(SCAN_DIR)/wrong/scan_chains.rst || { echo "the copy was not changed"; exit 1; }
	@if python3 tests/scan/scan_table.py check $< --doc $(SCAN_DIR)/wrong/scan_chains.rst > $(SCAN_DIR)/wrong/check.log 2>&1; \
	then echo "the check passed a wrong chain table"; exit 1; fi
	@cat $(SCAN_DIR)/wrong/check.log
	@echo "the check failed on the wrong chain table, as it must"

scan-check: scan-shift scan-shift-broken scan-shift-wrong-file scan-capture scan-doc-check-wrong
