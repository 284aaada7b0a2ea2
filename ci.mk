# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

SIGNOFF_CI := build/signoff-ci

.PHONY: check check-model check-units check-bench check-overload check-idle check-flow check-early

check: check-model check-units check-bench check-overload check-idle check-flow check-early check-floorplan check-equiv

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
check-model:
	python3 -m pytest -q model

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
check-units:
	@mkdir -p build
	@status=0; \
	for unit in cluster tail top; do \
	  bash tests/$$unit/run.sh > build/unit-$$unit.log 2>&1 && echo "unit $$unit: pass" \
	    || { echo "unit $$unit: FAIL (build/unit-$$unit.log)"; tail -20 build/unit-$$unit.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Lock, design description, testbench and mutants
# ----------------------------------------------------------------------------
check-bench:
	signoff run signoff/conv_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/conv_top

# The top bench's overload case and idle runs go beside the sign-off bench
check-overload:
	$(MAKE) bench-overload

check-idle:
	$(MAKE) bench-idle

# ----------------------------------------------------------------------------
# Flow through placement of the cluster, synthesis of the tail and top
# ----------------------------------------------------------------------------
check-flow:
	$(MAKE) place LEVEL=conv_cluster
	$(MAKE) synth LEVEL=conv_tail
	$(MAKE) synth LEVEL=conv_top

# ----------------------------------------------------------------------------
# Constraints and taps of every level before routing
# ----------------------------------------------------------------------------
check-early: check-flow
	signoff run signoff/conv_cluster.toml --early build/conv_cluster/place.def --out $(SIGNOFF_CI)/conv_cluster.early
	signoff run signoff/conv_tail.toml --early build/conv_tail/synth/conv_tail.v --out $(SIGNOFF_CI)/conv_tail.early
	signoff run signoff/conv_top.toml --early build/conv_top/synth/conv_top.v --out $(SIGNOFF_CI)/conv_top.early
