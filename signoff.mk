# ============================================================================
# signoff.mk : full rebuild and sign-off of every level
# ============================================================================

SIGNOFF_LEVELS := conv_cluster conv_tail conv_top conv_top_revb
OWN_CHECKS     := check-scan check-xprop check-flat-timing check-targets

.PHONY: signoff signoff-levels signoff-own

# Partitions first, then the top and its revision; every step runs, and the
# target fails if any of them failed
signoff: all-levels eco
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	exit $$status

signoff-own:
	$(MAKE) -k $(OWN_CHECKS)
