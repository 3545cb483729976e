# Hand-off views in build/handoff/LEVEL: the top as the chip sees it, the slice as the top sees it. Each holds the
# GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the netlist, SPEF at each corner and the SDC
# of each mode, and the views are held against each other before the target passes.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture bist
handoff_copies := gds v $(foreach corner,$(HANDOFF_CORNERS),$(corner).spef)
handoff_timing_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(call handoff_timing_views,$(1)) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))
handoff_block_views = $(if $(filter ldpc_dec,$(1)),$(FLOW_DIR)/cn_slice/cn_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/cn_slice/cn_slice_$(corner).lib))
handoff_inputs = $(FLOW_DIR)/$(1)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/$(1)/final_$(corner).spef) \
	$(call handoff_block_views,$(1)) flow/handoff_views.tcl flow/corners.tcl $(flow_common) flow/settings/$(1).tcl \
	$(wildcard constraints/$(1)/*.sdc)

# $(call handoff_session,LEVEL,SETTINGS,LOG)
define handoff_session
@mkdir -p $(HANDOFF_DIR)/$(1)/logs
env FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_DIR)/$(1) FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_BLOCKS=$(FLOW_DIR) \
    FLOW_THREADS=$(FLOW_THREADS) FLOW_HANDOFF=$(HANDOFF_DIR)/$(1) $(2) $(PNR) -no_init -exit flow/handoff_views.tcl \
    > $(HANDOFF_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(HANDOFF_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

# Layout, netlist and parasitics as the flow wrote them
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(1).gds: $(FLOW_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(FLOW_DIR)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(FLOW_DIR)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_copy,$(level))))

# The slice's abstract and timing models are those that the top was laid out with
$(HANDOFF_DIR)/cn_slice/cn_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cn_slice/cn_slice_$(corner).lib): \
	$(HANDOFF_DIR)/cn_slice/%: $(FLOW_DIR)/cn_slice/%
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract and timing models, each corner in a session of its own, so that the fast model keeps the fast
# clock-to-output times. The slow session writes the abstract too.
define handoff_top_timing
$(HANDOFF_DIR)/ldpc_dec/timing_$(1).inputs: $(call handoff_inputs,ldpc_dec) FORCE
	$$(call stamp,$$@,$(call handoff_inputs,ldpc_dec),$(FLOW_TOOL_VERSION) timing $(1))

$(HANDOFF_DIR)/ldpc_dec/ldpc_dec_$(1).lib: $(HANDOFF_DIR)/ldpc_dec/timing_$(1).inputs
	$$(call handoff_session,ldpc_dec,FLOW_VIEW=timing FLOW_CORNER=$(1),timing_$(1))
	@cat $(HANDOFF_DIR)/ldpc_dec/ldpc_dec_clocks_$(1).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_timing,$(corner))))
$(HANDOFF_DIR)/ldpc_dec/ldpc_dec.lef: $(HANDOFF_DIR)/ldpc_dec/ldpc_dec_slow.lib

# The constraints of each mode, behind the routed clock tree
define handoff_constraints
$(HANDOFF_DIR)/$(1)/constraints_$(2).inputs: $(call handoff_inputs,$(1)) FORCE
	$$(call stamp,$$@,$(call handoff_inputs,$(1)),$(FLOW_TOOL_VERSION) constraints $(2))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/constraints_$(2).inputs
	$$(call handoff_session,$(1),FLOW_VIEW=constraints FLOW_MODE=$(2),constraints_$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# The view check. The LEFs that the DEF was read with come from the stream-out's arguments.
handoff_tap_edges_ldpc_dec := bottom top

# $(call handoff_check,LEVEL,LEF)
define handoff_check
$(PYTHON_KLAYOUT) flow/check_views.py --design $(1) --lef $(2) --def $(FLOW_DIR)/$(1)/final.def \
    --gds $(HANDOFF_DIR)/$(1)/$(1).gds --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
    --lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) --map $(klayout_map) \
    --stream $(FLOW_DIR)/$(1)/final.stream $(if $(handoff_tap_edges_$(1)),--tap-edges $(handoff_tap_edges_$(1)))
endef
klayout_map := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

define handoff_level
$(HANDOFF_DIR)/$(1)/views.passed: $(call handoff_views,$(1)) $(FLOW_DIR)/$(1)/final.def flow/check_views.py
	@rm -f $$@
	$$(call handoff_check,$(1),$(HANDOFF_DIR)/$(1)/$(1).lef) > $(HANDOFF_DIR)/$(1)/views.txt 2>&1; status=$$$$?; \
	    cat $(HANDOFF_DIR)/$(1)/views.txt; exit $$$$status
	@touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/views.passed
	@ls -l $(HANDOFF_DIR)/$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff handoff-as-built handoff-check-bad
handoff: $(addprefix handoff-,$(FLOW_LEVELS))

# Views from the layout as it stands in the build folder, with no flow stage redone, for a build whose stamps have
# changed since it was laid out (a new tool version, say). HANDOFF_GOALS names other hand-off targets to make so.
handoff_layout_files := $(foreach level,$(FLOW_LEVELS),$(addprefix $(FLOW_DIR)/$(level)/,final.odb final.gds $(flow_final))) \
	$(FLOW_DIR)/cn_slice/cn_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/cn_slice/cn_slice_$(corner).lib)
HANDOFF_GOALS ?= handoff
handoff-as-built:
	$(MAKE) $(HANDOFF_GOALS) $(addprefix -o ,$(handoff_layout_files))

# The check must fail on a copy of the slice's abstract with one pin renamed, and on one with its outline moved
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
handoff-check-bad: $(call handoff_views,cn_slice)
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -E '0,/^  PIN bist_done$$/s//  PIN bist_finished/; s/^  END bist_done$$/  END bist_finished/' \
		$(HANDOFF_DIR)/cn_slice/cn_slice.lef > $(HANDOFF_BAD_DIR)/renamed.lef
	sed -E 's/^  SIZE 810 BY 925 ;/  SIZE 810 BY 926 ;/' $(HANDOFF_DIR)/cn_slice/cn_slice.lef > $(HANDOFF_BAD_DIR)/moved.lef
	@for case in renamed:pins/netlist moved:outline/def; do \
		lef=$${case%%:*}; item=$${case#*:}; \
		if $(call handoff_check,cn_slice,$(HANDOFF_BAD_DIR)/$$lef.lef) > $(HANDOFF_BAD_DIR)/$$lef.txt 2>&1; then \
			echo "the check passed the $$lef abstract"; exit 1; \
		fi; \
		grep -q "^FAIL $$item:" $(HANDOFF_BAD_DIR)/$$lef.txt || { echo "the check missed the $$lef abstract"; exit 1; }; \
		grep -E '^FAIL (pins|outline)' $(HANDOFF_BAD_DIR)/$$lef.txt; \
		echo "the check failed on the $$lef abstract, as it must"; \
	done

# Figures of the integration notes, from the top's hand-off views and the functional sign-off run's IR analysis
HANDOFF_RUN ?= $(error name the run that the views come from, as HANDOFF_RUN=rNNN)
HANDOFF_IR_DIR ?= $(BUILD)/signoff/ldpc_dec-func/ir
.PHONY: handoff-figures
handoff-figures: $(HANDOFF_DIR)/ldpc_dec/ldpc_dec.lef $(HANDOFF_DIR)/ldpc_dec/ldpc_dec_slow.lib \
	$(HANDOFF_DIR)/ldpc_dec/ldpc_dec_typ.lib $(HANDOFF_DIR)/ldpc_dec/ldpc_dec_fast.lib
	python3 flow/handoff_figures.py --run $(HANDOFF_RUN) --lef $(HANDOFF_DIR)/ldpc_dec/ldpc_dec.lef \
		--clocks $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldpc_dec/ldpc_dec_clocks_$(corner).txt) \
		--ir $(HANDOFF_IR_DIR) --out doc/integration_figures.inc
