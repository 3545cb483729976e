# Tool commands for the project Makefile: synthesis (gatesyn), place and route (laypnr), simulation (Poppy) and
# equivalence (eqcheck)

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# Versions go into the stage stamps, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)
TOOL_FILES := tools/tools.mk

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"; echo "$(PNR_VERSION)"; $(SIM) --version | head -1; echo "$(EQUIV_VERSION)"

# Synthesis of one level
# $(call synthesize,TOP,OUT,SDC,FILES,MACROS,BLACKBOXES,BLOCK_LIBS)
SYNTH_THREADS := 8
SYNTH_SCRIPTS := tools/synth.tcl $(TOOL_FILES)
define synthesize
mkdir -p $(2)
env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' SYNTH_MACROS='$(5)' \
    SYNTH_BLACKBOXES='$(6)' SYNTH_BLOCK_LIBS='$(7)' SYNTH_THREADS='$(SYNTH_THREADS)' TMPDIR=/tmp \
    $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E '^Note: \[FLOW-04[0-9]\]|^Warning' $(2)/synth.log | head -40
endef

# Reference of the RTL for the equivalence check, with the macros and blocks as boxes, less the outputs that a
# laid-out netlist drives differently (the scan outputs)
# $(call reference,TOP,OUT_FILE,FILES,MACROS,BLACKBOXES[,REMOVED_PORTS])
define reference
$(SYNTH) ref --top $(1) --lib $(CELL_LIB) $(foreach macro,$(4),--lib $(call macro_lib,$(macro))) \
    $(foreach box,$(5),--blackbox $(box)) $(foreach port,$(6),--remove-port $(port)) \
    --findings $(2).found -o $(2) $(3) > $(2).log 2>&1 \
    || { tail -20 $(2).log; exit 1; }
endef

# Equivalence of a netlist with its reference: inputs/synth.v for synthesis (KIND synth), inputs/netlist.v for the
# layout (KIND layout), each checked by its own job with the synthesis stage records as hints. The checker refuses
# links and inputs in its working folder, so it runs in the real folder with the inputs one folder below.
# $(call equivalence,WORK_DIR,LEVEL,KIND,SYNTH_LEVEL_DIR,MACROS)
EQUIV_THREADS := 4
equivalence_job = tools/eqcheck_$(if $(filter layout,$(2)),layout_)$(1).yaml

# Files of the checker that a level's equivalence stage depends on
# $(call equivalence_files,LEVEL,KIND)
equivalence_files = $(call equivalence_job,$(1),$(2))

define equivalence
cp -r $(4)/stages $(1)/inputs/stages
work=$$(realpath $(1)) && cd $$work && sed -e 's|@CELL_LIB@|$(CELL_LIB)|' \
    -e "s|@MACRO_LIBS@|$(foreach macro,$(5),, '$(call macro_lib,$(macro))')|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' $(CURDIR)/$(call equivalence_job,$(2),$(3)) > job.yaml \
    && $(EQUIV) --config job.yaml > equivalence.log 2>&1; status=$$?; \
    tail -3 $$work/equivalence.log; exit $$status
endef

# RTL lint with the chip rules. The kit's cells are read from models written from their Liberty, and the clock gates
# and macros, which get no model, as port-only boxes.
# $(call lint,TOP,FILES,MACROS,DIR)
define lint
$(SYNTH) models --lib $(CELL_LIB) -o $(4)/cells.v > $(4)/models.log 2>&1
python3 tools/lint_stubs.py $(4)/boxes.v 'sg13g2_slgcp_1 sg13g2_lgcp_1 $(3)' $(CELL_LIB) \
    $(foreach macro,$(3),$(call macro_lib,$(macro)))
TMPDIR=/tmp $(SYNTH) lint --rules chip --top $(1) --ours $(4)/cells.v --ours $(4)/boxes.v --empty-blackboxes $(2) \
    > $(4)/$(1).log 2>&1 || { cat $(4)/$(1).log; exit 1; }
grep -E '^(Warning|ERROR)' $(4)/$(1).log | grep -v '$(4)/' || true
endef

# One run of a testbench, which passes when its last line is BENCH PASS. The kit's cell and SRAM models stand in
# for the cells and macros that the RTL instantiates.
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_512x16_c2_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
define simulate
$(SIM) sim --timescale 1ns/1ps $(SIM_MODELS) $(2) --top $(1) --seed 1 $(3) > $(4) 2>&1; status=$$?; tail -3 $(4); \
    test $$status -eq 0 && grep -qx "BENCH PASS" $(4) && ! grep -qE "^(BENCH FAIL|ERROR|%Error)" $(4)
endef
