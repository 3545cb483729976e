# Simulator command lines of the scan and reset benches (Poppy)

SIM_CHECK_THREADS := 2
SIM_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_CORES := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_SRAM_MACROS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# A netlist runs on the cell models without their specify blocks, and the SRAM macros on their functional view.
sim_kind_options = $(if $(filter netlist,$(1)),-nospecify -DFUNCTIONAL)

# One bench run, which passes when the simulator exits 0 and the log holds the pass line
# $(call simulate_check,TOP,FILES,PLUSARGS,LOG,PASS_LINE,KIND)   KIND: rtl or netlist
define simulate_check
$(SIM) sim --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) $(call sim_kind_options,$(6)) $(2) --top $(1) \
    --seed 1 $(3) > $(4) 2>&1; status=$$?; grep -E '^ERROR' $(4) | head -12; tail -1 $(4); \
    test $$status -eq 0 && grep -qx '$(5)' $(4)
endef
