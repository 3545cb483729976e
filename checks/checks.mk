# Timing targets that the sign-off command does not measure, on both levels together

# The views that every check reads: placed (netlists and estimated parasitics written from the layout databases),
# routed (the layout flow's routed views in ROUTED_DIR) or signoff (what sign-off wrote for each level). Each view
# can also be named by hand, as CHECK_NETLIST_<level> and CHECK_SPEF_<level>_<corner>.
CHECK_INPUTS ?= placed
CHECK_DIR = $(BUILD)/checks/$(CHECK_INPUTS)
CHECK_THREADS ?= 2
CHECK_PATHS ?= 5
CHECK_CORNERS := slow fast
CHECK_MODES := func shift capture bist

ROUTED_DIR ?= $(FLOW_DIR)
SIGNOFF_RUN_cn_slice ?= $(BUILD)/signoff/cn_slice-func
SIGNOFF_RUN_ldpc_dec ?= $(BUILD)/signoff/ldpc_dec-func

# Views of each input set: $(call <set>_netlist,LEVEL) and $(call <set>_spef,LEVEL,CORNER)
placed_netlist = $(CHECK_DIR)/views/$(1).v
placed_spef = $(CHECK_DIR)/views/$(1).spef
routed_netlist = $(ROUTED_DIR)/$(1)/final.v
routed_spef = $(ROUTED_DIR)/$(1)/final_$(2).spef
signoff_netlist = $(SIGNOFF_RUN_$(1))/layout/final.v
signoff_spef = $(SIGNOFF_RUN_$(1))/parasitics/$(2).spef

$(foreach level,$(LEVELS),$(eval CHECK_NETLIST_$(level) ?= $$(call $$(CHECK_INPUTS)_netlist,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	$(eval CHECK_SPEF_$(level)_$(corner) ?= $$(call $$(CHECK_INPUTS)_spef,$(level),$(corner)))))

# Before the clock tree the clocks stay ideal for the flat timing; the clock checks always propagate them
CHECK_CLOCKS ?= $(if $(filter placed,$(CHECK_INPUTS)),ideal,propagated)

# $(call check_views,CORNER): the environment of a flat session
check_views = CHECK_TOP_NETLIST=$(CHECK_NETLIST_ldpc_dec) CHECK_SLICE_NETLIST=$(CHECK_NETLIST_cn_slice) \
	CHECK_TOP_SPEF=$(CHECK_SPEF_ldpc_dec_$(1)) CHECK_SLICE_SPEF=$(CHECK_SPEF_cn_slice_$(1)) CHECK_CORNER=$(1)

# $(call check_session,SCRIPT,LOG,ENVIRONMENT): a session that leaves its report and result even when it fails.
# The result is removed first, so a session that ends early leaves none and its summary fails.
define check_session
@mkdir -p $(dir $(2))
@rm -f $(basename $(2)).result
env $(3) $(PNR) -no_init -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -3 $(2); true; }
endef

# $(call check_summary,NAME,REPORT,FIGURES,RESULTS)
check_summary = tclsh checks/summarize.tcl '$(1)' $(CHECK_INPUTS) $(2) '$(3)' $(4)

# All four checks run, whatever each gives, and the summary lines close the output
CHECKS := flat clock hold shift exceptions
CHECK_SUMMARIES = $(addprefix $(CHECK_DIR)/,flat_timing.summary clock_tree.summary hold_cells.summary shift_edges.summary \
	exceptions.summary)

.PHONY: checks checks-bad checks-summary $(addprefix check-,$(CHECKS)) $(addprefix check-,$(addsuffix -bad,$(CHECKS)))
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check || status=1; done; \
		$(MAKE) --no-print-directory checks-summary; exit $$status

checks-bad:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check-bad || status=1; done; \
		exit $$status

checks-summary:
	@cat $(CHECK_SUMMARIES)

# Placed views: each level's netlist, with its wires estimated from the placement. They are written afresh at
# every call, from the databases as they stand, so that a check never starts the layout flow.
CHECK_STAGE ?= 6_place_detail
CHECK_DB_DIR ?= $(FLOW_DIR)
$(foreach level,$(LEVELS),$(eval CHECK_STAGE_$(level) ?= $$(CHECK_STAGE)))

.PHONY: check-views $(addprefix check-views-,$(LEVELS))
check-views: $(if $(filter placed,$(CHECK_INPUTS)),$(addprefix check-views-,$(LEVELS)))
$(addprefix check-views-,$(LEVELS)): check-views-%:
	@mkdir -p $(dir $(call placed_netlist,$*))
	env FLOW_LEVEL=$* FLOW_BLOCKS=$(CHECK_DB_DIR) CHECK_DATABASE=$(CHECK_DB_DIR)/$*/$(CHECK_STAGE_$*).odb \
		CHECK_NETLIST=$(call placed_netlist,$*) CHECK_SPEF=$(call placed_spef,$*) \
		$(PNR) -no_init -threads $(CHECK_THREADS) -exit checks/export_placed.tcl > $(basename $(call placed_netlist,$*)).log 2>&1 \
		|| { tail -20 $(basename $(call placed_netlist,$*)).log; exit 1; }

# Flat timing in every mode at both corners
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
.PHONY: $(addprefix check-flat-,$(FLAT_SESSIONS))
$(addprefix check-flat-,$(FLAT_SESSIONS)): check-flat-%: check-views
	$(call check_session,checks/flat_timing.tcl,$(CHECK_DIR)/flat/$*.log,$(call check_views,$(lastword $(subst _, ,$*))) \
		CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_SDC=constraints/ldpc_dec/$(firstword $(subst _, ,$*)).sdc \
		CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_PATHS=$(CHECK_PATHS) CHECK_REPORT=$(CHECK_DIR)/flat/$*.rpt)

check-flat: $(addprefix check-flat-,$(FLAT_SESSIONS))
	@$(call check_summary,flat timing,$(CHECK_DIR)/flat_timing.rpt,setup_wns:LOW hold_wns:LOW \
		setup_failing:HIGH hold_failing:HIGH unannotated:HIGH sdc_messages:HIGH,\
		$(foreach session,$(FLAT_SESSIONS),$(CHECK_DIR)/flat/$(session).result))

# Insertion delay and skew of clk_core over both levels, against the specification's limits, at both corners (the
# limits are the slow corner's, and the fast corner is held to them too)
CLOCK_INSERTION_NS := 5.1
CLOCK_SKEW_NS := 0.8

.PHONY: $(addprefix check-clock-,$(CHECK_CORNERS))
$(addprefix check-clock-,$(CHECK_CORNERS)): check-clock-%: check-views
	$(call check_session,checks/clock_tree.tcl,$(CHECK_DIR)/clock/$*.log,$(call check_views,$*) \
		CHECK_SDC=constraints/ldpc_dec/func.sdc CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) CHECK_SKEW_NS=$(CLOCK_SKEW_NS) \
		CHECK_REPORT=$(CHECK_DIR)/clock/$*.rpt)

check-clock: $(addprefix check-clock-,$(CHECK_CORNERS))
	@$(call check_summary,clock insertion and skew,$(CHECK_DIR)/clock_tree.rpt,insertion_ns:HIGH skew_ns:HIGH sinks:LOW,\
		$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock/$(corner).result))

# Hold repair cells against standard-cell area at each level
HOLD_SHARE_PCT := 2

check-hold: check-views
	$(call check_session,checks/hold_cells.tcl,$(CHECK_DIR)/hold/hold_cells.log,\
		CHECK_TOP_NETLIST=$(CHECK_NETLIST_ldpc_dec) CHECK_SLICE_NETLIST=$(CHECK_NETLIST_cn_slice) \
		CHECK_HOLD_SHARE_PCT=$(HOLD_SHARE_PCT) CHECK_REPORT=$(CHECK_DIR)/hold/hold_cells.rpt)
	@$(call check_summary,hold cells,$(CHECK_DIR)/hold_cells.rpt,cn_slice_share_pct:HIGH ldpc_dec_share_pct:HIGH \
		cn_slice_hold_cells:LOW ldpc_dec_hold_cells:LOW,\
		$(CHECK_DIR)/hold/hold_cells.result)

# Spacing of the staggered shift edges at the flops, at both corners
SHIFT_SPACING_NS := 5
CHECK_SHIFT_SDC ?= constraints/ldpc_dec/shift.sdc

.PHONY: $(addprefix check-shift-,$(CHECK_CORNERS))
$(addprefix check-shift-,$(CHECK_CORNERS)): check-shift-%: check-views
	$(call check_session,checks/shift_edges.tcl,$(CHECK_DIR)/shift/$*.log,$(call check_views,$*) \
		CHECK_SDC=$(CHECK_SHIFT_SDC) CHECK_SPACING_NS=$(SHIFT_SPACING_NS) CHECK_REPORT=$(CHECK_DIR)/shift/$*.rpt)

check-shift: $(addprefix check-shift-,$(CHECK_CORNERS))
	@$(call check_summary,shift edges,$(CHECK_DIR)/shift_edges.rpt,spacing_ns:LOW,\
		$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/shift/$(corner).result))

# Proof of the false hold paths that the shift constraints set inside the register loop
check-exceptions: check-views
	$(call check_session,checks/shift_false_paths.tcl,$(CHECK_DIR)/exceptions/shift_false_paths.log,$(call check_views,slow) \
		CHECK_SDC=$(CHECK_SHIFT_SDC) CHECK_REPORT=$(CHECK_DIR)/exceptions/shift_false_paths.rpt)
	@$(call check_summary,shift false paths,$(CHECK_DIR)/exceptions.rpt,unproved:HIGH endpoints:LOW,\
		$(CHECK_DIR)/exceptions/shift_false_paths.result)

# Bad inputs
# Each target feeds one check an input that must fail it, and passes only when the check fails for that reason.
BAD_DIR = $(CHECK_DIR)/bad

# $(call expect_failure,RESULT,KEY,TEST): the session failed, and KEY's value passes the awk TEST ($$2 is the value)
define expect_failure
@test -f $(1) || { echo "$(1): the session wrote no result"; exit 1; }
@if grep -qx 'verdict PASS' $(1); then echo "$(1): the check passed a bad input"; exit 1; fi
@awk '$$1 == "$(2)" { found = 1; if (!($(3))) bad = 1 } END { exit !found || bad }' $(1) \
	|| { echo "$(1): the check failed, but not on $(2)"; cat $(1); exit 1; }
@echo "$(1): failed on $(2) $$(awk '$$1 == "$(2)" {print $$2}' $(1)), as it must"
endef

# Flat timing: the slice's parasitics cut after half their nets, at a net's end
check-flat-bad: check-views
	@mkdir -p $(BAD_DIR)
	awk '/^\*D_NET/ { nets++ } nets > total / 2 && /^\*D_NET/ { exit } { print }' \
		total=$$(grep -c '^\*D_NET' $(CHECK_SPEF_cn_slice_slow)) $(CHECK_SPEF_cn_slice_slow) > $(BAD_DIR)/cn_slice_half.spef
	$(call check_session,checks/flat_timing.tcl,$(BAD_DIR)/flat.log,$(call check_views,slow) \
		CHECK_SLICE_SPEF=$(BAD_DIR)/cn_slice_half.spef CHECK_MODE=func CHECK_SDC=constraints/ldpc_dec/func.sdc \
		CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_PATHS=$(CHECK_PATHS) CHECK_REPORT=$(BAD_DIR)/flat.rpt)
	$(call expect_failure,$(BAD_DIR)/flat.result,unannotated,$$2 > 0)

# Clock: the top's clk_core port net with ten thousand times its resistance
check-clock-bad: check-views
	@mkdir -p $(BAD_DIR)
	awk '$$2 == "clk_core" && $$1 ~ /^\*[0-9]+$$/ && !name { name = $$1 } \
		/^\*D_NET/ { net = $$2; resistance = 0 } /^\*RES/ { resistance = 1 } /^\*END/ { resistance = 0 } \
		resistance && NF == 4 && (net == name || net == "clk_core") { $$4 = $$4 * 10000; changed++ } { print } \
		END { exit !changed }' $(CHECK_SPEF_ldpc_dec_slow) > $(BAD_DIR)/ldpc_dec_clock.spef
	$(call check_session,checks/clock_tree.tcl,$(BAD_DIR)/clock.log,$(call check_views,slow) \
		CHECK_TOP_SPEF=$(BAD_DIR)/ldpc_dec_clock.spef CHECK_SDC=constraints/ldpc_dec/func.sdc \
		CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) CHECK_SKEW_NS=$(CLOCK_SKEW_NS) CHECK_REPORT=$(BAD_DIR)/clock.rpt)
	$(call expect_failure,$(BAD_DIR)/clock.result,insertion_ns,$$2 > $(CLOCK_INSERTION_NS))

# Hold cells: the slice's netlist with every buffer renamed as a cell of hold repair
check-hold-bad: check-views
	@mkdir -p $(BAD_DIR)
	awk 'match($$0, /^ *sg13g2_buf_[0-9]+ [A-Za-z_][A-Za-z0-9_]* \(/) { sub(/ [A-Za-z_][A-Za-z0-9_]* \(/, " hold" 900000 + (++count) " (") } \
		{ print } END { exit !count }' $(CHECK_NETLIST_cn_slice) > $(BAD_DIR)/cn_slice_buffers.v
	$(call check_session,checks/hold_cells.tcl,$(BAD_DIR)/hold.log,\
		CHECK_TOP_NETLIST=$(CHECK_NETLIST_ldpc_dec) CHECK_SLICE_NETLIST=$(BAD_DIR)/cn_slice_buffers.v \
		CHECK_HOLD_SHARE_PCT=$(HOLD_SHARE_PCT) CHECK_REPORT=$(BAD_DIR)/hold.rpt)
	$(call expect_failure,$(BAD_DIR)/hold.result,cn_slice_share_pct,$$2 >= $(HOLD_SHARE_PCT))

# Shift edges: the five group clocks all derived from the same tck edges
check-shift-bad: check-views
	@mkdir -p $(BAD_DIR)
	sed 's/-edges \[list .*\] \\/-edges {1 3 7} \\/' constraints/ldpc_dec/shift_clocks.sdc > $(BAD_DIR)/shift_clocks.sdc
	grep -q -- '-edges {1 3 7}' $(BAD_DIR)/shift_clocks.sdc
	sed 's|source constraints/ldpc_dec/shift_clocks.sdc|source $(BAD_DIR)/shift_clocks.sdc|' $(CHECK_SHIFT_SDC) > $(BAD_DIR)/shift.sdc
	grep -q 'source $(BAD_DIR)/shift_clocks.sdc' $(BAD_DIR)/shift.sdc
	$(call check_session,checks/shift_edges.tcl,$(BAD_DIR)/shift.log,$(call check_views,slow) \
		CHECK_SDC=$(BAD_DIR)/shift.sdc CHECK_SPACING_NS=$(SHIFT_SPACING_NS) CHECK_REPORT=$(BAD_DIR)/shift.rpt)
	$(call expect_failure,$(BAD_DIR)/shift.result,spacing_ns,$$2 < $(SHIFT_SPACING_NS))

# Shift false paths: scan_en left free, so that no scan enable is known to be high
check-exceptions-bad: check-views
	@mkdir -p $(BAD_DIR)
	sed '/^set_case_analysis 1 \[get_ports scan_en\]/d' $(CHECK_SHIFT_SDC) > $(BAD_DIR)/shift_scan_en_free.sdc
	! grep -q 'get_ports scan_en\]' $(BAD_DIR)/shift_scan_en_free.sdc
	$(call check_session,checks/shift_false_paths.tcl,$(BAD_DIR)/exceptions.log,$(call check_views,slow) \
		CHECK_SDC=$(BAD_DIR)/shift_scan_en_free.sdc CHECK_REPORT=$(BAD_DIR)/exceptions.rpt)
	$(call expect_failure,$(BAD_DIR)/exceptions.result,unproved,$$2 > 0)
