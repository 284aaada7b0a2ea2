# ============================================================================
# poppy.mk : testbench runs in the four-state simulator
# ============================================================================

ifndef BENCH_SOURCES
include tb/bench.mk
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every flop and memory starts unknown, so a run also shows that reset
# reaches every control output.
POPPY          ?= poppy
POPPY_BUILD    ?= $(BENCH_BUILD)/poppy
POPPY_RUNS     ?= $(BENCH_RUNS)
POPPY_FLAGS    := sim --top conv_tb --timescale 1ns/1ps --threads 1 \
                  --build-threads $(BENCH_THREADS) --cache $(POPPY_BUILD)/cache

.PHONY: bench-poppy

bench-poppy-%: $(BENCH_SOURCES) $(BENCH_DATA) bench-force
	@mkdir -p $(POPPY_BUILD)
	@start=$$(date +%s%N); \
	$(POPPY) $(POPPY_FLAGS) $(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) \
	  > $(POPPY_BUILD)/$*.log 2>&1; \
	code=$$?; \
	end=$$(date +%s%N); \
	verdict=$$(grep -v -e '^FIGURE ' $(POPPY_BUILD)/$*.log | tail -1); \
	printf '%-16s %8d ms  %s\n' $* $$(( (end - start) / 1000000 )) "$$verdict" | tee $(POPPY_BUILD)/$*.time; \
	test $$code -eq 0 && test "$$verdict" = "BENCH PASS"

bench-poppy:
	@status=0; \
	for run in $(POPPY_RUNS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench-poppy-$$run || status=1; \
	done; \
	exit $$status
