# Unit test of the check-node slice against its Python golden, with the open simulators
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/slice_unit
KIT     ?= /opt/pdk/ihp-sg13g2/libs.ref
SRAM    := $(KIT)/sg13g2_sram/verilog
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SEEDS   ?= 1 2 3
PYTHON  ?= python3
export TMPDIR := /tmp

RTL := $(addprefix $(ROOT)/rtl/,ldpc_pkg.sv sram_1p.sv sram_2p.sv clock_gate.sv latch_word.sv reset_sync.sv \
	cn_slice_lane.sv cn_slice_qbuf.sv cn_slice_sign.sv cn_slice_record.sv cn_slice_bist.sv cn_slice.sv)
MACROS := $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CORE_1P := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODELS  := $(BUILD)/cells.v $(CURDIR)/sg13g2_slgcp_1.v
BENCH   := $(CURDIR)/tb_cn_slice.sv
VECTORS := $(foreach seed,$(SEEDS),$(BUILD)/vectors_$(seed)/length.txt)

.PHONY: all lint sim sim-two-state faults clean

all: lint sim faults

$(BUILD)/cells.v:
	mkdir -p $(BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(LIBERTY); write_verilog -noattr $@"

$(BUILD)/vectors_%/length.txt: gen_vectors.py slice_golden.py
	$(PYTHON) slice_golden.py
	$(PYTHON) gen_vectors.py --out $(BUILD)/vectors_$* --seed $*

lint: $(BUILD)/cells.v
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module cn_slice lint_waivers.vlt \
		$(RTL) $(MACROS) $(CORE_1P) $(MODELS)

# Four-state run: every output must be known from reset on
$(BUILD)/tb.vvp: $(RTL) $(MACROS) $(CORE_1P) $(MODELS) $(BENCH)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s tb_cn_slice -o $@ $(RTL) $(MACROS) $(CORE_1P) $(MODELS) $(BENCH)

sim: $(BUILD)/tb.vvp $(VECTORS)
	for seed in $(SEEDS); do \
		vvp -n $(BUILD)/tb.vvp +vectors=$(BUILD)/vectors_$$seed > $(BUILD)/sim_$$seed.log; \
		grep errors $(BUILD)/sim_$$seed.log; \
		grep -q "unit test PASSED" $(BUILD)/sim_$$seed.log || exit 1; \
	done

# Two-state run from a random start, as the sign-off testbench runs
$(BUILD)/two_state/tb: $(RTL) $(MACROS) $(CORE_1P) $(MODELS) $(BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module tb_cn_slice \
		-Mdir $(BUILD)/two_state -o tb $(RTL) $(MACROS) $(CORE_1P) $(MODELS) $(BENCH) > $(BUILD)/two_state.log

sim-two-state: $(BUILD)/two_state/tb $(VECTORS)
	for seed in $(SEEDS); do \
		$(BUILD)/two_state/tb +vectors=$(BUILD)/vectors_$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
			> $(BUILD)/two_state_$$seed.log; \
		grep errors $(BUILD)/two_state_$$seed.log; \
		grep -q "unit test PASSED" $(BUILD)/two_state_$$seed.log || exit 1; \
	done

# Memory test with one planted fault per memory: bist_fail must name exactly that memory
$(BUILD)/faulty/core_1p.v: make_faulty_core.py
	mkdir -p $(BUILD)/faulty
	$(PYTHON) make_faulty_core.py $(CORE_1P) $@

$(BUILD)/faulty/tb.vvp: $(RTL) $(MACROS) $(BUILD)/faulty/core_1p.v $(MODELS) $(BENCH)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s tb_cn_slice -o $@ $(RTL) $(MACROS) $(BUILD)/faulty/core_1p.v $(MODELS) $(BENCH)

faults: $(BUILD)/tb.vvp $(BUILD)/faulty/tb.vvp $(BUILD)/vectors_1/length.txt
	for plant in sign0:1 sign1:2 qbuf:8 limit:8; do \
		vvp -n $(BUILD)/tb.vvp +vectors=$(BUILD)/vectors_1 +plant=$${plant%:*} +expect_fail=$${plant#*:} \
			> $(BUILD)/fault_$${plant%:*}.log; \
		echo "$${plant%:*}: `grep errors $(BUILD)/fault_$${plant%:*}.log`"; \
		grep -q "unit test PASSED" $(BUILD)/fault_$${plant%:*}.log || exit 1; \
	done
	vvp -n $(BUILD)/faulty/tb.vvp +vectors=$(BUILD)/vectors_1 +expect_fail=4 > $(BUILD)/fault_record.log
	echo "record: `grep errors $(BUILD)/fault_record.log`"
	grep -q "unit test PASSED" $(BUILD)/fault_record.log

clean:
	rm -rf $(BUILD)/vectors_* $(BUILD)/tb.vvp $(BUILD)/sim_*.log $(BUILD)/two_state* $(BUILD)/faulty $(BUILD)/fault_*.log
