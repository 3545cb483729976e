# Layout of the slice and the top: one script a stage, each leaving its checkpoint (.odb and .def) in
# build/flow/LEVEL. The routed slice's abstract and timing models feed the top's synthesis and floorplan.

FLOW_DIR := $(BUILD)/flow
FLOW_LEVELS := cn_slice ldpc_dec
FLOW_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail 7_clock_tree \
	8_repair_timing 9_route_global 10_route_detail 11_eco
FLOW_THREADS ?= 6
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
FLOW_TOOL_VERSION := $(or $(PNR_VERSION),$(shell $(PNR) -version 2>/dev/null | head -1))
OPENROAD ?= openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null | head -1)

# FLOW_STUB lists the levels laid out from the stand-in netlists of flow/stub_netlist.py instead of synthesis
FLOW_STUB ?=
flow_netlist = $(if $(filter $(1),$(FLOW_STUB)),$(FLOW_DIR)/stub/$(1).v,$(SYNTH_DIR)/$(1)/synth.v)

flow_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
flow_common := flow/common.tcl flow/scan.tcl flow/settings/kit.tcl $(TOOL_FILES)
flow_blocks = $(if $(filter ldpc_dec,$(1)),$(FLOW_DIR)/cn_slice/cn_slice.lef $(FLOW_DIR)/cn_slice/cn_slice_slow.lib)
flow_block_corners = $(if $(filter ldpc_dec,$(1)),$(FLOW_DIR)/cn_slice/cn_slice_fast.lib)
flow_block_layouts = $(if $(filter ldpc_dec,$(1)),$(FLOW_DIR)/cn_slice/final.gds)

# Each stage after the floorplan reads the checkpoint of the one before
flow_previous = $(lastword $(filter-out $(1),$(wordlist 1,$(firstword $(subst _, ,$(1))),$(FLOW_STAGES))))

# $(call flow_run,LEVEL,SCRIPT,LOG)
# Each log ends with the stage's wall time
define flow_run
@mkdir -p $(FLOW_DIR)/$(1)/logs
start=$$(date +%s); env FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_DIR)/$(1) FLOW_NETLIST=$(call flow_netlist,$(1)) \
    FLOW_BLOCKS=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) $(PNR) -no_init -exit $(2) > $(FLOW_DIR)/$(1)/logs/$(3).log 2>&1 \
    || { tail -30 $(FLOW_DIR)/$(1)/logs/$(3).log; exit 1; }; \
    echo "stage $(1) $(3): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/$(1)/logs/$(3).log
endef

# A step of the tool, redone when the content of its inputs, script or settings changes
# $(call flow_step,LEVEL,NAME,SCRIPT,INPUTS,TARGET)
define flow_step
$(FLOW_DIR)/$(1)/$(2).inputs: $(4) FORCE
	$$(call stamp,$$@,$(4) $(3) $(flow_common) flow/settings/$(1).tcl $(wildcard constraints/$(1)/*.sdc),\
		$(FLOW_TOOL_VERSION) $(1) $(2) $(call flow_netlist,$(1)))

$(5): $(FLOW_DIR)/$(1)/$(2).inputs
	$$(call flow_run,$(1),$(3),$(2))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_step,$(level),1_floorplan,flow/floorplan.tcl,\
	$(call flow_netlist,$(level)) $(call flow_blocks,$(level)),$(FLOW_DIR)/$(level)/1_floorplan.odb)))
# Scripts that a stage sources for one level alone
flow_sources_ldpc_dec_7_clock_tree := flow/clock_trunk.tcl
flow_sources_ldpc_dec_9_route_global := flow/block_antennas.tcl
flow_sources_ldpc_dec_6_place_detail := flow/reset_tree.tcl
flow_sources_ldpc_dec_2_pdn := flow/supply_straps.tcl

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(filter-out 1_floorplan,$(FLOW_STAGES)),\
	$(eval $(call flow_step,$(level),$(stage),$(call flow_script,$(stage)),\
	$(FLOW_DIR)/$(level)/$(call flow_previous,$(stage)).odb $(flow_sources_$(level)_$(stage)) \
	$(if $(filter 7_% 8_% 9_% 10_% 11_%,$(stage)),flow/corners.tcl $(call flow_block_corners,$(level))),\
	$(FLOW_DIR)/$(level)/$(stage).odb))))
$(foreach level,$(FLOW_LEVELS),$(eval $(FLOW_DIR)/$(level)/10_route_detail.def: $(FLOW_DIR)/$(level)/10_route_detail.odb))
$(foreach level,$(FLOW_LEVELS),$(eval $(FLOW_DIR)/$(level)/9_route_global.def: $(FLOW_DIR)/$(level)/9_route_global.odb))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,10_route_detail 11_eco,\
	$(eval $(FLOW_DIR)/$(level)/$(stage).markers: $(FLOW_DIR)/$(level)/$(stage).odb)))

# Final database, netlist, SPEF of each corner and the hand-off SDC, and the results that CI judges
flow_final := final.def final.v final_slow.spef final_typ.spef final_fast.spef final.sdc final.stream final.slack \
	final.unrouted final.supply
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_step,$(level),12_finish,flow/finish.tcl,\
	$(FLOW_DIR)/$(level)/11_eco.odb flow/corners.tcl $(call flow_block_corners,$(level)),\
	$(FLOW_DIR)/$(level)/final.odb)))
$(foreach level,$(FLOW_LEVELS),$(eval $(addprefix $(FLOW_DIR)/$(level)/,$(flow_final)): $(FLOW_DIR)/$(level)/final.odb))

# GDS, merged by KLayout from the DEF with the kit's cell and SRAM layouts and the blocks' own
define flow_gds
$(FLOW_DIR)/$(1)/13_gds.inputs: $(FLOW_DIR)/$(1)/final.odb $(call flow_block_layouts,$(1)) FORCE
	$$(call stamp,$$@,$(FLOW_DIR)/$(1)/final.def $(FLOW_DIR)/$(1)/final.stream flow/gds_merge.py \
		$(call flow_block_layouts,$(1)),$(shell $(PYTHON_KLAYOUT) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(FLOW_DIR)/$(1)/final.gds: $(FLOW_DIR)/$(1)/13_gds.inputs
	$(PYTHON_KLAYOUT) flow/gds_merge.py @$(FLOW_DIR)/$(1)/final.stream --out $$@ > $(FLOW_DIR)/$(1)/logs/13_gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)/logs/13_gds.log; exit 1; }
	@cat $(FLOW_DIR)/$(1)/logs/13_gds.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds,$(level))))

# Timing after placement
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_step,$(level),7_report_place,flow/report_place.tcl,\
	$(FLOW_DIR)/$(level)/6_place_detail.odb,$(FLOW_DIR)/$(level)/reports/place_timing.rpt)))

# The routed slice's views for the top, the slow one with the abstract LEF
$(eval $(call flow_step,cn_slice,14_abstract,flow/abstract.tcl,$(FLOW_DIR)/cn_slice/final.odb \
	$(FLOW_DIR)/cn_slice/final_slow.spef,$(FLOW_DIR)/cn_slice/cn_slice_slow.lib))
$(FLOW_DIR)/cn_slice/cn_slice.lef: $(FLOW_DIR)/cn_slice/cn_slice_slow.lib

# Typical and fast views, each written in a session with only its own corner loaded, so that the fast view keeps the
# fast clock-to-output times
define flow_corner_view
$(FLOW_DIR)/cn_slice/cn_slice_$(1).lib: $(FLOW_DIR)/cn_slice/cn_slice_slow.lib $(FLOW_DIR)/cn_slice/final_$(1).spef
	@mkdir -p $(FLOW_DIR)/cn_slice/logs
	env FLOW_LEVEL=cn_slice FLOW_BUILD=$(FLOW_DIR)/cn_slice FLOW_NETLIST=$(call flow_netlist,cn_slice) \
	    FLOW_BLOCKS=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$(1) $(PNR) -no_init -exit flow/abstract.tcl \
	    > $(FLOW_DIR)/cn_slice/logs/14_abstract_$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/cn_slice/logs/14_abstract_$(1).log; exit 1; }
endef
$(foreach corner,typ fast,$(eval $(call flow_corner_view,$(corner))))

# Pictures, drawn by OpenROAD from the DEF
define flow_image
$(FLOW_DIR)/$(1)/placed.inputs: $(FLOW_DIR)/$(1)/6_place_detail.odb FORCE
	$$(call stamp,$$@,$(FLOW_DIR)/$(1)/6_place_detail.def flow/image.tcl flow/common.tcl flow/settings/$(1).tcl,\
		$(OPENROAD_VERSION))

$(FLOW_DIR)/$(1)/placed.png: $(FLOW_DIR)/$(1)/placed.inputs
	env FLOW_LEVEL=$(1) FLOW_DEF=$(FLOW_DIR)/$(1)/6_place_detail.def FLOW_IMAGE=$$@ FLOW_BLOCKS=$(FLOW_DIR) FLOW_IMAGE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/$(1)/logs/image.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)/logs/image.log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_image,$(level))))

# Pictures of each level's routed layout, the top with the slices in place
flow_layout_def = $(FLOW_DIR)/$(1)/final.def

define flow_routed_image
$(FLOW_DIR)/$(1)/layout.inputs: $(call flow_layout_def,$(1)) FORCE
	$$(call stamp,$$@,$(call flow_layout_def,$(1)) flow/image.tcl flow/common.tcl flow/settings/$(1).tcl,\
		$(OPENROAD_VERSION))

$(FLOW_DIR)/$(1)/layout.png: $(FLOW_DIR)/$(1)/layout.inputs
	env FLOW_LEVEL=$(1) FLOW_DEF=$(call flow_layout_def,$(1)) FLOW_IMAGE=$$@ FLOW_BLOCKS=$(FLOW_DIR) FLOW_IMAGE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(FLOW_DIR)/$(1)/logs/layout_image.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)/logs/layout_image.log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_routed_image,$(level))))

# Stand-in netlists
$(FLOW_DIR)/stub/%.v: flow/stub_netlist.py
	python3 flow/stub_netlist.py $* $@

.PHONY: flow flow-cn_slice flow-ldpc_dec flow-images flow-check flow-check-turned
flow: flow-cn_slice flow-ldpc_dec

# Each level's summary: slack after placement with ideal clocks, and the clock and slack figures of the routed layout
flow_summary = grep -hE '^(tns|wns|worst slack)' $(FLOW_DIR)/$(1)/logs/7_report_place.log; \
	grep -hE '^repair:' $(FLOW_DIR)/$(1)/logs/8_repair_timing.log; grep -hE '^(clock|slack) [a-z]+:' $(FLOW_DIR)/$(1)/logs/12_finish.log

flow-cn_slice: $(FLOW_DIR)/cn_slice/reports/place_timing.rpt $(FLOW_DIR)/cn_slice/final.gds \
	$(FLOW_DIR)/cn_slice/cn_slice_slow.lib $(FLOW_DIR)/cn_slice/cn_slice_typ.lib $(FLOW_DIR)/cn_slice/cn_slice_fast.lib
	@$(call flow_summary,cn_slice)

flow-ldpc_dec: $(FLOW_DIR)/ldpc_dec/reports/place_timing.rpt $(FLOW_DIR)/ldpc_dec/final.gds
	@$(call flow_summary,ldpc_dec)

flow-images: $(FLOW_DIR)/cn_slice/placed.png $(FLOW_DIR)/ldpc_dec/placed.png $(FLOW_DIR)/cn_slice/layout.png \
	$(FLOW_DIR)/ldpc_dec/layout.png

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),\
	$(eval .PHONY: flow-$(level)-$(stage))$(eval flow-$(level)-$(stage): $(FLOW_DIR)/$(level)/$(stage).odb)))

# Floorplan and scan targets, held against the placed design and the settings
flow-check: flow-check-cn_slice flow-check-ldpc_dec

define flow_check
.PHONY: flow-check-$(1)
flow-check-$(1): $(FLOW_DIR)/$(1)/6_place_detail.odb
	env FLOW_LEVEL=$(1) FLOW_BLOCKS=$(FLOW_DIR) FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/$(1)/1_floorplan.def \
		FLOW_DEF=$(FLOW_DIR)/$(1)/6_place_detail.def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
		2>&1 | grep -E '^(PASS|FAIL|    | *[0-9]+ passed)'; exit $$$${PIPESTATUS[0]}
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check,$(level))))

# The check must catch a macro turned by a quarter: one sign macro of the placed slice stands at R90 in a copy
flow-check-turned: $(FLOW_DIR)/cn_slice/6_place_detail.odb
	@mkdir -p $(FLOW_DIR)/turned
	sed -E '0,/u_sign.*RM_IHPSG13_2P_512x16/s/(u_sign.*RM_IHPSG13_2P_512x16.*)\) FS ;/\1) W ;/' \
		$(FLOW_DIR)/cn_slice/6_place_detail.def > $(FLOW_DIR)/turned/6_place_detail.def
	@if env FLOW_LEVEL=cn_slice FLOW_BLOCKS=$(FLOW_DIR) FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/cn_slice/1_floorplan.def \
		FLOW_DEF=$(FLOW_DIR)/turned/6_place_detail.def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
		> $(FLOW_DIR)/turned/check.log 2>&1; then \
		echo "the check passed a turned macro"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOW_DIR)/turned/check.log
	@echo "the check failed on the turned macro, as it must"

# Hand-off views for the level above
include flow/handoff.mk
