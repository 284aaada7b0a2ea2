# ============================================================================
# xcheck.mk : four-state reset check of the RTL in poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
XCHECK_RTL     ?= rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv))
XCHECK_MODELS  ?= $(wildcard macros/*.v) $(wildcard tests/models/*.v)
XCHECK_BENCH   ?= checks/xprop_bench.sv
XCHECK_BUILD   ?= build/checks/xprop
XCHECK_SEED    ?= 1

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Registers and memories start unknown (no --x-initial, no -initreg), and
# the run passes only on exit 0 with XPROP PASS as its verdict.
XCHECK_FLAGS   := sim --top xprop_bench --timescale 1ns/1ps --threads 1 \
                  --build-threads 4 --seed $(XCHECK_SEED) --cache $(XCHECK_BUILD)/cache

.PHONY: check-xprop

check-xprop:
	@mkdir -p $(XCHECK_BUILD)
	@start=$$(date +%s); \
	poppy $(XCHECK_FLAGS) $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/run.log 2>&1; \
	code=$$?; \
	grep '^XPROP' $(XCHECK_BUILD)/run.log | tee $(XCHECK_BUILD)/summary.txt; \
	echo "exit $$code, $$(( $$(date +%s) - start )) s" | tee -a $(XCHECK_BUILD)/summary.txt; \
	test $$code -eq 0 && grep -q '^XPROP PASS' $(XCHECK_BUILD)/run.log
