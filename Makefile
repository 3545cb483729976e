# Tobago-LDPC build: synthesis, equivalence, lint and the testbench; the layout's rules come from flow/flow.mk
#
# Every stage depends on a stamp that holds the sha256 of its inputs and settings. The stamp is rewritten only when
# that text changes, so a stage is redone when the content of its inputs changes and never for a date alone.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := synth

BUILD := build

include tools/tools.mk

# Levels, with the design descriptions whose file lists they share with sign-off
LEVELS := cn_slice ldpc_dec
cn_slice_DESIGN := designs/cn_slice.json
ldpc_dec_DESIGN := design.json

design_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; \
	print(" ".join(v) if isinstance(v, list) else v)' $(1) $(2) 2>/dev/null)
cn_slice_FILES = $(call design_field,$(cn_slice_DESIGN),files)
ldpc_dec_FILES = $(call design_field,$(ldpc_dec_DESIGN),files)

# The slice is a hardened block of the top, which is synthesized against the slow view of the slice's layout, so the
# slice's flow runs first. SLICE_VIEW= synthesizes the top against the slice's RTL ports instead.
cn_slice_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
ldpc_dec_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ldpc_dec_BLOCKS := cn_slice
SLICE_VIEW := $(BUILD)/flow/cn_slice/cn_slice_slow.lib
ldpc_dec_BLOCK_LIBS = $(SLICE_VIEW)

# Content stamp: $(call stamp,FILE,INPUT_FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(strip $(3))'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis, functional constraints

SYNTH_DIR := $(BUILD)/synth

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

$(SYNTH_DIR)/%/inputs.sha256: FORCE
	$(call stamp,$@,$($*_DESIGN) $($*_FILES) $(wildcard constraints/$*/*.sdc) $($*_BLOCK_LIBS) $(SYNTH_SCRIPTS),\
		$(SYNTH_VERSION) $* $($*_MACROS) $($*_BLOCKS))

$(SYNTH_DIR)/ldpc_dec/inputs.sha256: $(ldpc_dec_BLOCK_LIBS)

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	@test -n "$($*_FILES)" || { echo "$($*_DESIGN) lists no sources"; exit 1; }
	$(call synthesize,$*,$(@D),constraints/$*/func.sdc,$($*_FILES),$($*_MACROS),$($*_BLOCKS),$($*_BLOCK_LIBS))
	@cat $(@D)/results.txt

# Sources at another ROWS_PER_SLICE (make rows-sources-9): the package with that size, and the scheduler ROM and
# its package generated for it, in build/rows/R. rows_files gives a level's file list at that size.
ROWS_SOURCES = $(BUILD)/rows/$(1)
ROWS_GENERATED := rtl/ldpc_pkg.sv rtl/ldpc_sched_pkg.sv rtl/ldpc_sched_rom.sv
rows_files = $(foreach file,$(2),$(if $(filter $(file),$(ROWS_GENERATED)),$(call ROWS_SOURCES,$(1))/$(notdir $(file)),$(file)))

.PHONY: rows-sources-%
rows-sources-%:
	@mkdir -p $(call ROWS_SOURCES,$*)
	sed -E 's/(ROWS_PER_SLICE *= *)[0-9]+/\1$*/' rtl/ldpc_pkg.sv > $(call ROWS_SOURCES,$*)/ldpc_pkg.sv
	python3 model/schedule_gen.py --rows-per-slice $* --out $(call ROWS_SOURCES,$*)

# Trial synthesis at another ROWS_PER_SLICE (make synth-rows-9). The top takes the slice by its RTL ports here.
ROWS_DIR = $(SYNTH_DIR)/rows$*

.PHONY: synth-rows-%
synth-rows-%: rows-sources-%
	$(call synthesize,cn_slice,$(ROWS_DIR)/cn_slice,constraints/cn_slice/func.sdc,\
		$(call rows_files,$*,$(cn_slice_FILES)),$(cn_slice_MACROS),,)
	@cat $(ROWS_DIR)/cn_slice/results.txt
	$(call synthesize,ldpc_dec,$(ROWS_DIR)/ldpc_dec,constraints/ldpc_dec/func.sdc,\
		$(call rows_files,$*,$(ldpc_dec_FILES)),$(ldpc_dec_MACROS),$(ldpc_dec_BLOCKS),)
	@cat $(ROWS_DIR)/ldpc_dec/results.txt

# Lint of both levels at another ROWS_PER_SLICE (make lint-rows-9)
.PHONY: lint-rows-%
lint-rows-%: rows-sources-%
	@mkdir -p $(LINT_DIR)/rows$*/cn_slice $(LINT_DIR)/rows$*/ldpc_dec
	$(call lint,cn_slice,$(call rows_files,$*,$(cn_slice_FILES)),$(cn_slice_MACROS),$(LINT_DIR)/rows$*/cn_slice)
	$(call lint,ldpc_dec,$(call rows_files,$*,$(ldpc_dec_FILES)),$(sort $(cn_slice_MACROS) $(ldpc_dec_MACROS)),\
		$(LINT_DIR)/rows$*/ldpc_dec)

# Equivalence of each level's netlist with its RTL

EQUIV_DIR := $(BUILD)/equivalence

.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))
$(addprefix equivalence-,$(LEVELS)): equivalence-%: $(EQUIV_DIR)/%/passed

$(EQUIV_DIR)/%/inputs.sha256: $(SYNTH_DIR)/%/synth.v FORCE
	$(call stamp,$@,$($*_DESIGN) $($*_FILES) $< $(call equivalence_files,$*,synth) $(TOOL_FILES),\
		$(SYNTH_VERSION) $(EQUIV_VERSION) $($*_MACROS) $($*_BLOCKS))

$(EQUIV_DIR)/%/passed: $(EQUIV_DIR)/%/inputs.sha256
	@rm -f $@
	@rm -rf $(@D)/inputs && mkdir -p $(@D)/inputs
	$(call reference,$*,$(@D)/inputs/reference.v,$($*_FILES),$($*_MACROS),$($*_BLOCKS))
	cp $(SYNTH_DIR)/$*/synth.v $(@D)/inputs/synth.v
	$(call equivalence,$(@D),$*,synth,$(SYNTH_DIR)/$*,$($*_MACROS))
	@touch $@

# Equivalence of each level's laid-out netlist with its RTL. Scan shifts through the outputs, which the RTL ties
# low, so both sides lose them; scan_en is held low by the job.
LAYOUT_NETLIST ?= final
layout_netlist = $(FLOW_DIR)/$(1)/$(LAYOUT_NETLIST).v

.PHONY: $(addprefix equivalence-layout-,$(LEVELS))
$(addprefix equivalence-layout-,$(LEVELS)): equivalence-layout-%: $(EQUIV_DIR)/layout-%/passed

$(EQUIV_DIR)/layout-%/inputs.sha256: $(SYNTH_DIR)/%/synth.v FORCE
	$(call stamp,$@,$($*_DESIGN) $($*_FILES) $(call layout_netlist,$*) $(call equivalence_files,$*,layout) \
		flow/drop_ports.py $(TOOL_FILES),$(SYNTH_VERSION) $(EQUIV_VERSION) $($*_MACROS) $($*_BLOCKS))

$(EQUIV_DIR)/layout-%/passed: $(EQUIV_DIR)/layout-%/inputs.sha256
	@rm -f $@
	@rm -rf $(@D)/inputs && mkdir -p $(@D)/inputs
	$(call reference,$*,$(@D)/inputs/reference.v,$($*_FILES),$($*_MACROS),$($*_BLOCKS),scan_out)
	python3 flow/drop_ports.py $(call layout_netlist,$*) $* scan_out > $(@D)/inputs/netlist.v
	$(call equivalence,$(@D),$*,layout,$(SYNTH_DIR)/$*,$($*_MACROS))
	@touch $@

# RTL lint of both levels

LINT_DIR := $(BUILD)/lint

.PHONY: lint
lint: $(addprefix $(LINT_DIR)/,$(addsuffix .passed,$(LEVELS)))

$(LINT_DIR)/%.passed: FORCE
	@rm -f $@
	@mkdir -p $(LINT_DIR)/$*
	$(call lint,$*,$($*_FILES),$(sort $(cn_slice_MACROS) $($*_MACROS)),$(LINT_DIR)/$*)
	@touch $@

# Testbench: every run that the top's design description lists

BENCH_DIR := $(BUILD)/bench
comma := ,
bench_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d.get("bench") or {}; \
	print({"top": b.get("top", ""), "files": " ".join(b.get("files", [])), \
	"runs": " ".join(p.replace(" ", ",") for p in b.get("plusargs", [])), \
	"period": d["clocks"][0]["period_ns"]}[sys.argv[2]])' $(ldpc_dec_DESIGN) $(1) 2>/dev/null)

.PHONY: bench
bench:
	@test -n "$(call bench_field,top)" || { echo "$(ldpc_dec_DESIGN) names no testbench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@status=0; for run in $(call bench_field,runs); do \
		echo "bench $$run"; \
		( $(call simulate,$(call bench_field,top),$(ldpc_dec_FILES) $(call bench_field,files),\
			$${run//$(comma)/ } +period_ns=$(call bench_field,period),$(BENCH_DIR)/$$run.log) ) || status=1; \
	done; exit $$status

# Constraints of every mode held to the specification's limits on each synthesized netlist

SIGNOFF := signoff

.PHONY: early
early: $(SYNTH_DIR)/cn_slice/synth.v $(SYNTH_DIR)/ldpc_dec/synth.v
	$(SIGNOFF) run signoff/cn_slice.toml --early $(SYNTH_DIR)/cn_slice/synth.v
	$(SIGNOFF) run signoff/ldpc_dec.toml --early $(SYNTH_DIR)/ldpc_dec/synth.v

# Layout
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Continuous integration, the README's test command

SIGNOFF_OUT := $(BUILD)/signoff/ci

.PHONY: ci model-test signoff-function signoff-early
model-test:
	python3 tests/model/run_all.py
	python3 model/schedule_gen.py --check

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

signoff-function: $(addprefix signoff-function-,$(LEVELS))
$(addprefix signoff-function-,$(LEVELS)): signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(SIGNOFF_OUT)/$*-function

signoff-early: flow
	signoff run signoff/cn_slice.toml --early $(FLOW_DIR)/cn_slice/6_place_detail.def --out $(SIGNOFF_OUT)/cn_slice-early
	signoff run signoff/ldpc_dec.toml --early $(FLOW_DIR)/ldpc_dec/6_place_detail.def --out $(SIGNOFF_OUT)/ldpc_dec-early

# Whole sign-off: both levels to GDS, the sign-off command on each for the functional and the shift workload, then
# the project's own checks (the floorplan check on the placed levels, the others on the laid-out netlists), the
# hand-off views and the IR maps. Every step runs, and the target fails if any of them failed.
# The two workloads of a level run side by side, each on SIGNOFF_CORES, with their output in build/signoff; the
# slice comes first, since the top's levels check reads its reports.
SHIFT_VARIANT := -D workload=shift -D power_mode=shift -D power_run=test=shift_workload,seed=2
OWN_CHECKS := checks scan-shift scan-capture reset-rtl reset-netlist bist-netlist flow-check-cn_slice flow-check-ldpc_dec
SIGNOFF_CORES := 6

# The IR maps name their run: the checkout's commit, unless SIGNOFF_RUN names it
SIGNOFF_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) flow-cn_slice flow-ldpc_dec || status=1; \
	mkdir -p $(BUILD)/signoff; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record > $(BUILD)/signoff/$$level-func.log 2>&1 & \
		func=$$!; \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record $(SHIFT_VARIANT) \
			> $(BUILD)/signoff/$$level-shift.log 2>&1 & \
		shift=$$!; \
		wait $$func || status=1; \
		wait $$shift || status=1; \
		tail -n 25 $(BUILD)/signoff/$$level-func.log $(BUILD)/signoff/$$level-shift.log; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_INPUTS=routed SCAN_STAGE=final || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) ir-maps IR_RUN=$(SIGNOFF_RUN) || status=1; \
	exit $$status

# A step whose miss signoff/pending lists (own key, no colon) is reported and does not stop CI
listed_miss = { grep -q '^$(1) ' signoff/pending && echo "listed miss: $$(grep '^$(1) ' signoff/pending)"; }

.PHONY: ci-flow-check
ci-flow-check:
	$(MAKE) flow-check-cn_slice || $(call listed_miss,floorplan_cn_slice)
	$(MAKE) flow-check-ldpc_dec || $(call listed_miss,floorplan_ldpc_dec)

# Each routed level's router markers, left after detailed routing and after the ECO, its worst setup and hold slack
# over the modes and corners that the flow times, its signal nets without wires and its supply faults, as the route,
# ECO and finish stages wrote them. A miss fails unless signoff/pending lists its key (as router_markers_cn_slice)
# with a figure that the level does not exceed: a row reads KEY FIGURE reason.
# $(call judge,KEY,FIGURE,DETAIL,WORSE), where WORSE compares a with b in awk
define judge
awk -v key='$(1)' -v figure="$(2)" -v detail="$(3)" 'function worse(a, b) { return $(4) } \
	$$1 == key { listed = $$2 } \
	END { \
		number = "^-?[0-9]+([.][0-9]+)?$$"; \
		if (figure !~ number) { print "FAIL " key ": no figure"; exit 1 } \
		if (!worse(figure + 0, 0)) { print key " " figure " " detail; exit 0 } \
		if (listed ~ number && !worse(figure + 0, listed + 0)) { \
			print "listed miss: " key " " figure " " detail ", listed " listed; exit 0 } \
		if (listed == "") { listed = "not listed in signoff/pending" } \
		else if (listed ~ number) { listed = "listed " listed } \
		else { listed = "listed without a figure" } \
		print "FAIL " key " " figure " " detail ", " listed; exit 1 }' signoff/pending
endef

.PHONY: ci-routed-check $(addprefix ci-routed-check-,$(LEVELS))
ci-routed-check: $(addprefix ci-routed-check-,$(LEVELS))
$(addprefix ci-routed-check-,$(LEVELS)): ci-routed-check-%: $(FLOW_DIR)/%/10_route_detail.markers \
		$(FLOW_DIR)/%/11_eco.markers $(FLOW_DIR)/%/final.slack $(FLOW_DIR)/%/final.unrouted $(FLOW_DIR)/%/final.supply
	@status=0; \
	route=$$(cat $(FLOW_DIR)/$*/10_route_detail.markers); eco=$$(cat $(FLOW_DIR)/$*/11_eco.markers); \
	markers=$$(printf '%s\n' "$$route" "$$eco" | sort -g | tail -1); \
	$(call judge,router_markers_$*,$$markers,($$route after detailed routing and $$eco after the ECO),a > b) || status=1; \
	worst=$$(sort -s -g -k4,4 $(FLOW_DIR)/$*/final.slack | head -1); \
	$(call judge,slack_$*,$${worst##* },ns ($${worst% *}),a < b) || status=1; \
	$(call judge,unrouted_$*,$$(cat $(FLOW_DIR)/$*/final.unrouted),signal nets without wires,a > b) || status=1; \
	$(call judge,supply_$*,$$(cat $(FLOW_DIR)/$*/final.supply),supply faults,a > b) || status=1; \
	exit $$status

.PHONY: ci-equivalence
ci-equivalence:
	$(MAKE) equivalence-cn_slice
	$(MAKE) equivalence-ldpc_dec || $(call listed_miss,equivalence_ldpc_dec)

# CI runs in two lanes side by side: the function checks, whose mutants take most of their time, and the layout,
# whose steps follow one another
CI_FUNCTION := model-test lint signoff-function-cn_slice signoff-function-ldpc_dec bench-rows
CI_LAYOUT := synth ci-equivalence flow ci-routed-check ci-flow-check flow-check-turned signoff-early \
	equivalence-layout-cn_slice equivalence-layout-ldpc_dec
CI_STEPS := tool-check $(CI_FUNCTION) $(CI_LAYOUT)

.PHONY: ci-function ci-layout
ci-function:
	@for step in $(CI_FUNCTION); do $(MAKE) --no-print-directory $$step || exit 1; done

ci-layout:
	@for step in $(CI_LAYOUT); do $(MAKE) --no-print-directory $$step || exit 1; done

ci: tool-check
	$(MAKE) -j2 ci-function ci-layout
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Timing checks of both levels together
include checks/checks.mk

# Scan and reset benches
include tests/scan/scan.mk
include tests/reset/reset.mk
include tests/bist/bist.mk
include tests/rows/rows.mk

# IR tables and drop maps from a whole sign-off run
include flow/ir.mk
