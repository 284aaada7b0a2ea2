# ============================================================================
# bench.mk : top-level testbench runs in Verilator
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
BENCH_BUILD    ?= build/bench
BENCH_THREADS  ?= 4
BENCH_PERIOD   ?= 1.01725

BENCH_RTL      := rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS   := $(wildcard macros/*.v) $(wildcard tests/models/*.v)
BENCH_TB       := tb/conv_tb_pkg.sv $(filter-out tb/conv_tb_pkg.sv,$(wildcard tb/*.sv))
BENCH_SOURCES  := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_DATA     := $(wildcard tests/cases/twiddle.hex tests/cases/*/*.txt tests/cases/*/*.hex)

BENCH_RUNS     := workload reset_core reset_ahb reset_both macro_overwrite restart_silence \
                  same_channel axi_reset tail_late tail_scaling random limits

# reset_both starts from random flop and memory contents
BENCH_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7

# tail_late with the overload phase breaks the tail's load condition. It takes
# about 9 s, so it runs beside the sign-off bench (make bench-overload), not
# among its twelve runs.
BENCH_TEST_overload := tail_late
BENCH_ARGS_overload := +overload

# Runs of STATUS.tail_idle and the window change of the interface
# specification, section 4.4. They need the RTL with the idle status and run
# beside the sign-off bench (make bench-idle), not among its twelve runs.
BENCH_IDLE_RUNS := idle_window idle_overload idle_status idle_reset idle_base_write

# idle_reset starts from random flop and memory contents
BENCH_ARGS_idle_reset := +verilator+rand+reset+2 +verilator+seed+11

BENCH_FLAGS    := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique --top-module conv_tb
BENCH_PROGRAM  := $(BENCH_BUILD)/obj/conv_tb
BENCH_EXTRA    ?=

.PHONY: bench-lint bench-build bench-run bench-overload bench-idle-runs bench-clean bench-force

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
bench-lint:
	verilator --lint-only $(BENCH_FLAGS) $(BENCH_SOURCES)

$(BENCH_PROGRAM): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary $(BENCH_FLAGS) -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/obj -o conv_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

bench-build: $(BENCH_PROGRAM)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run goes from the project root with the sign-off period last, and
# passes when its last line before the simulator's report is BENCH PASS.
bench-run-%: $(BENCH_PROGRAM) $(BENCH_DATA) bench-force
	@start=$$(date +%s%N); \
	$(BENCH_PROGRAM) +test=$(or $(BENCH_TEST_$*),$*) $(BENCH_ARGS_$*) $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	end=$$(date +%s%N); \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_BUILD)/$*.log | tail -1); \
	printf '%-16s %8d ms  %s\n' $* $$(( (end - start) / 1000000 )) "$$verdict" | tee $(BENCH_BUILD)/$*.time; \
	grep '^FIGURE ' $(BENCH_BUILD)/$*.log || true; \
	test "$$verdict" = "BENCH PASS"

bench-run: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench-run-$$run || status=1; \
	done; \
	exit $$status

bench-overload: bench-run-overload

bench-idle-runs: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_IDLE_RUNS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench-run-$$run || status=1; \
	done; \
	exit $$status

bench-force:

bench-clean:
	rm -rf $(BENCH_BUILD)/obj $(BENCH_BUILD)/*.log $(BENCH_BUILD)/*.time
