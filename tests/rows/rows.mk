# Benches at the other legal slice sizes, on the sources that rows-sources-R writes into build/rows/R: the four
# slices at 9 and 5 rows fed a long codeword's first three iterations write by write, and the top at 9 and at 5 rows
# decoding a codeword of each code. Their vectors come from the model at that size. bench-rows runs them all and
# fails if any of them fails.

ROWS_SLICE_SIZES := 9 5
ROWS_TOP_SIZES := 9 5
ROWS_SLICE_RUNS := $(addprefix bench-rows-slice-,$(ROWS_SLICE_SIZES))
ROWS_TOP_RUNS := $(addprefix bench-rows-top-,$(ROWS_TOP_SIZES))

.PHONY: bench-rows $(ROWS_SLICE_RUNS) $(ROWS_TOP_RUNS)

bench-rows:
	@status=0; for run in $(ROWS_SLICE_RUNS) $(ROWS_TOP_RUNS); do \
		$(MAKE) --no-print-directory $$run || { echo "$$run failed"; status=1; }; \
	done; exit $$status

# One run and its wall time
# $(call rows_run,TOP,FILES,PLUSARGS,LOG)
define rows_run
@start=$$(date +%s); ( $(call simulate_check,$(1),$(2),$(3),$(4),BENCH PASS,rtl) ); status=$$?; \
	echo "$(4): wall time $$(( $$(date +%s) - start )) s"; exit $$status
endef

$(ROWS_SLICE_RUNS): bench-rows-slice-%: rows-sources-%
	python3 tests/rows/slice_cases.py --rows-per-slice $* --out $(call ROWS_SOURCES,$*)/slice
	$(call rows_run,slice_rows_tb,$(SIM_MODELS) $(call rows_files,$*,$(cn_slice_FILES)) tests/rows/slice_rows_tb.sv,\
		+vectors=$(call ROWS_SOURCES,$*)/slice/,$(call ROWS_SOURCES,$*)/slice.log)

$(ROWS_TOP_RUNS): bench-rows-top-%: rows-sources-%
	python3 tests/gen_cases.py --rows-per-slice $* --out $(call ROWS_SOURCES,$*)/cases
	$(call rows_run,$(call bench_field,top),$(SIM_MODELS) $(call rows_files,$*,$(ldpc_dec_FILES)) \
		$(call bench_field,files),+test=rows +seed=1 +cases=$(call ROWS_SOURCES,$*)/cases/ \
		+period_ns=$(call bench_field,period),$(call ROWS_SOURCES,$*)/top.log)
