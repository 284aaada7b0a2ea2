# ============================================================================
# model.mk : Murphi checks of the tail's DRAM ordering
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/murphi
MODEL_NAMES   := tail_axi_messages tail_pipeline tail_load tail_load_equal \
                 tail_load_overload
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.m

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: no C compiler ($(CC))"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The overload runs of the load model differ only in its OVERLOAD and
# EQUAL_RATES constants, so their sources are made from it
$(MODEL_BUILD)/tail_load_overload.m: $(MODEL_DIR)/tail_load.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  OVERLOAD      : 0;/  OVERLOAD      : 1;/' $< > $@

$(MODEL_BUILD)/tail_load_equal.m: $(MODEL_DIR)/tail_load.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  OVERLOAD      : 0;/  OVERLOAD      : 1;/' \
	    -e 's/^  EQUAL_RATES   : 0;/  EQUAL_RATES   : 1;/' $< > $@

$(MODEL_BUILD)/tail_load_overload.c $(MODEL_BUILD)/tail_load_equal.c: \
  $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that errs, or passes five minutes, leaves its log as NAME.failed.log
# and fails the target. The log is kept only when the verifier says so.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@ $(MODEL_BUILD)/$*.failed.log
	@echo "model: checking $*"
	@status=0; \
	/usr/bin/time -f "wall %e s, peak %M kB" timeout $(MODEL_TIMEOUT) $< \
	  > $(MODEL_BUILD)/$*.failed.log 2>&1 || status=$$?; \
	grep -A2 "Status:" $(MODEL_BUILD)/$*.failed.log | tail -1; \
	grep -A2 "State Space Explored:" $(MODEL_BUILD)/$*.failed.log | tail -1; \
	tail -1 $(MODEL_BUILD)/$*.failed.log; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.failed.log; then \
	  mv $(MODEL_BUILD)/$*.failed.log $@; \
	else \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.failed.log"; \
	  exit 1; \
	fi

# The verifiers use four threads each, so they run one after the other
$(MODEL_BUILD)/tail_pipeline.log: | $(MODEL_BUILD)/tail_axi_messages.log
$(MODEL_BUILD)/tail_load.log: | $(MODEL_BUILD)/tail_pipeline.log
$(MODEL_BUILD)/tail_load_equal.log: | $(MODEL_BUILD)/tail_load.log
$(MODEL_BUILD)/tail_load_overload.log: | $(MODEL_BUILD)/tail_load_equal.log
