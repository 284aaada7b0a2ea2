# ============================================================================
# signoff.mk : full rebuild and sign-off of every level
# ============================================================================

SIGNOFF_LEVELS := conv_cluster conv_tail conv_top conv_top_revb
OWN_CHECKS     := check-scan check-xprop check-flat-timing check-targets check-floorplan check-spares bench-overload bench-idle
SIGNOFF_FLAGS  ?=

.PHONY: signoff signoff-levels signoff-own

# Partitions first, then the top and its revision; every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS=--release gives the
# release runs.
signoff: all-levels eco
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) FLOORPLAN_LEVELS="conv_cluster conv_tail conv_top" || status=1; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

signoff-own:
	$(MAKE) -k $(OWN_CHECKS) FLOORPLAN_LEVELS="conv_cluster conv_tail conv_top"
