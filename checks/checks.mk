# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
# Run from the project root: make -f checks/checks.mk check-scan, or include
# this file from the Makefile.

CHECKS_BUILD    ?= build/checks
CHECK_LAYOUTS   ?= build
CHECKS_STAGE    ?= final
FLOORPLAN_STAGE ?= place
PYTHON          ?= python3

export PYTHONDONTWRITEBYTECODE = 1

include tools/xcheck.mk
include tools/equiv.mk

.PHONY: check-scan check-scan-cut check-flat-timing check-targets check-floorplan check-spares checks-ci checks-all

# Elapsed time of a recipe, appended to the report
define timed
	@mkdir -p $(CHECKS_BUILD)
	@start=$$(date +%s); status=0; $(1) || status=1; \
	printf '%-18s %6d s  %s\n' $@ $$(( $$(date +%s) - start )) $$([ $$status -eq 0 ] && echo pass || echo FAIL) \
	  | tee -a $(CHECKS_BUILD)/times.txt; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_LEVELS ?= conv_cluster conv_tail conv_top conv_top_revb

check-scan:
	$(call timed,for level in $(SCAN_LEVELS); do \
	  $(PYTHON) checks/scan_shift.py $$level --build $(CHECK_LAYOUTS) --work $(CHECKS_BUILD)/scan || status=1; \
	done; [ $$status -eq 0 ])

# The same shift on a copy of revision B's netlist with one chain link cut,
# which must fail
SCAN_CUT_CHAIN ?= 20

check-scan-cut:
	@mkdir -p $(CHECKS_BUILD)/scan-cut
	$(PYTHON) checks/cut_chain.py $(CHECK_LAYOUTS)/eco/conv_top_revb.v $(CHECKS_BUILD)/scan-cut/conv_top_revb.v \
	  --chain $(SCAN_CUT_CHAIN)
	@if $(PYTHON) checks/scan_shift.py conv_top_revb --build $(CHECK_LAYOUTS) --work $(CHECKS_BUILD)/scan-cut \
	  --netlist conv_top=$(CHECKS_BUILD)/scan-cut/conv_top_revb.v; then \
	  echo "check-scan-cut: the cut chain passed"; exit 1; \
	else echo "check-scan-cut: the cut chain failed, as it must"; fi

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each mode and corner in a session of its own; the two corners of a mode
# run side by side. FLAT_BUILD may name a copy of the levels' final netlists
# and SPEFs, so that a rebuild cannot change them under a running session.
FLAT_OUT   := $(CHECKS_BUILD)/flat
FLAT_BUILD ?= build

check-flat-timing:
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.code
	$(call timed,for mode in func shift; do \
	  for corner in slow fast; do \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BUILD=$(FLAT_BUILD) FLAT_OUT=$(FLAT_OUT) \
	      sta -no_splash -exit checks/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(FLAT_OUT)/$${mode}_$$corner.code ) & \
	  done; \
	  wait; \
	done; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  if [ -s $(FLAT_OUT)/$$session.txt ]; then cat $(FLAT_OUT)/$$session.txt; \
	  else echo "$$session: no result (see $(FLAT_OUT)/$$session.log)"; fi; \
	  [ "$$(cat $(FLAT_OUT)/$$session.code 2>/dev/null)" = 0 ] || status=1; \
	done > $(CHECKS_BUILD)/flat_timing.txt; \
	echo "flat timing: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $(CHECKS_BUILD)/flat_timing.txt; \
	cat $(CHECKS_BUILD)/flat_timing.txt; \
	[ $$status -eq 0 ])

# ----------------------------------------------------------------------------
# Targets across the levels
# ----------------------------------------------------------------------------
# Clock skew and insertion come from the functional slow-corner session of
# the flat timing run.
check-targets:
	$(call timed,\
	$(PYTHON) checks/utilization.py --build $(CHECK_LAYOUTS) --stage $(CHECKS_STAGE) --report $(CHECKS_BUILD)/utilization.txt || status=1; \
	$(PYTHON) checks/slvt_share.py --build $(CHECK_LAYOUTS) --stage $(CHECKS_STAGE) --report $(CHECKS_BUILD)/slvt_share.txt || status=1; \
	$(PYTHON) checks/clock_tree.py $(FLAT_OUT)/func_slow_clock.tsv $(if $(wildcard signoff/pending),--pending signoff/pending) --report $(CHECKS_BUILD)/clock_tree.txt || status=1; \
	$(PYTHON) checks/channels.py --build $(CHECK_LAYOUTS) --stage $(CHECKS_STAGE) --report $(CHECKS_BUILD)/channels.txt || status=1; \
	$(PYTHON) checks/ir_share.py --signoff build/signoff --report $(CHECKS_BUILD)/ir_share.txt || status=1; \
	[ $$status -eq 0 ])

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
# CI places the cluster alone; the full run takes every level
FLOORPLAN_LEVELS ?= conv_cluster

check-floorplan:
	$(call timed,$(PYTHON) checks/floorplan_check.py $(FLOORPLAN_LEVELS) --stage $(FLOORPLAN_STAGE) \
	  --report $(CHECKS_BUILD)/floorplan.txt)

# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------
check-spares:
	$(call timed,$(PYTHON) checks/spares.py --build $(CHECK_LAYOUTS) --stage $(CHECKS_STAGE) --report $(CHECKS_BUILD)/spares.txt)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
checks-ci: check-floorplan check-equiv check-xprop

checks-all: FLOORPLAN_LEVELS = conv_cluster conv_tail conv_top
checks-all: check-scan check-xprop check-flat-timing check-targets check-floorplan check-spares check-equiv
