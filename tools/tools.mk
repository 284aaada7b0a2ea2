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
KLAYOUT        := klayout
TCL            := tclsh

# Settings of the layout tool that OpenROAD lacks, sourced by every stage
LAYOUT_SETTINGS ?= $(abspath tools/layout_settings.tcl)
export LAYOUT_SETTINGS

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# synth_run:   level, constraints, output folder, sources
# pnr_run:     stage script, log file
# klayout_run: script, log file
# tcl_run:     script and its arguments
synth_run   = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)
pnr_run     = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
klayout_run = $(KLAYOUT) -zz -r $(1) > $(2) 2>&1
tcl_run     = $(TCL) $(1)
