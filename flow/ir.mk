# Static IR drop of both levels from a whole sign-off run: the top's drop maps in doc/images and the tables of the IR
# document in build/ir. SIGNOFF_IR holds the run's LEVEL-WORKLOAD folders, by default those that make signoff
# writes; IR_RUN names the run on the maps.
SIGNOFF_IR ?= $(BUILD)/signoff
IR_RUN ?=
IR_DIR := $(BUILD)/ir

# The script exits 1 when a rail's drop over both levels misses the limit, after writing everything
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_DIR)
	python3 flow/ir_map.py $(SIGNOFF_IR) $(if $(IR_RUN),--run $(IR_RUN)) --images doc/images \
		--table $(IR_DIR)/ir_tables.rst || { test $$? -eq 1 && $(call listed_miss,ir_levels); }
