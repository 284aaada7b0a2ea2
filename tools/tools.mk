# ============================================================================
# tools.mk : tool names, options and thread counts
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
THREADS        ?= 4
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7

SYNTH          := gatesyn
PNR            := laypnr
PICTURE        := klayout

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# synth_run: level, constraints, output folder, sources
# pnr_run:   stage script, log file
# picture_run: script, log file
synth_run   = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)
pnr_run     = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
picture_run = $(PICTURE) -zz -r $(1) > $(2) 2>&1
