# ============================================================================
# eco.mk : revision B as an ECO on the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The base is the routed top; a placed one serves for a trial, given as
# ECO_BASE with its own ECO_BUILD and ECO_FROZEN.
ECO_BUILD       ?= $(BUILD_ROOT)/eco
ECO_BASE        ?= $(BUILD_ROOT)/conv_top/final.odb
ECO_FROZEN      ?= signoff/conv_top_revb.frozen.toml
ECO_STAGE       := $(basename $(notdir $(ECO_BASE)))
ECO_BASE_SPEF   := $(basename $(ECO_BASE)).spef
ECO_NAME        := conv_top_revb
ECO_PATCH       := eco/rev_b.patch
ECO_RTL_SOURCES := rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv))
ECO_RTL_FILES   := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(ECO_RTL_SOURCES))
ECO_NETLIST     := $(ECO_BUILD)/synth/conv_top.v
ECO_MEMORY_LEFS := $(ECO_BUILD)/macros/fakeram_256x128.lef $(ECO_BUILD)/macros/fakeregfile_128x64.lef
ECO_SCRIPTS     := eco/setup.tcl eco/rev_b.tcl flow/setup.tcl flow/conv_top.cfg.tcl
ECO_PARTITIONS  := conv_cluster conv_tail
eco_views        = $(foreach part,$(ECO_PARTITIONS),$(abspath $(call handoff_view,$(part),$(1))))

ECO_ENV := LEVEL=conv_top \
  BUILD_DIR=$(abspath $(ECO_BUILD)) \
  SDC_FUNC=constraints/conv_top_func.sdc \
  SDC_SHIFT=constraints/conv_top_shift.sdc \
  BLOCK_LEFS="$(call eco_views,.lef)" \
  BLOCK_LIBS_SLOW="$(call eco_views,_slow.lib)" \
  BLOCK_LIBS_FAST="$(call eco_views,_fast.lib)" \
  ECO_BASE=$(abspath $(ECO_BUILD)/base.odb) \
  ECO_STAGE=$(ECO_STAGE) \
  ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
  ECO_CONE=$(abspath $(ECO_BUILD)/cone.tsv) \
  ECO_NAME=$(ECO_NAME) \
  ECO_SETTINGS=eco/rev_b.tcl

.PHONY: eco eco-rtl eco-synth eco-views

eco: $(ECO_BUILD)/$(ECO_NAME).gds eco-views $(ECO_FROZEN)

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# A copy of rtl/ with the patch applied; rtl/ itself stays revision A
eco-rtl: $(ECO_BUILD)/rtl/patched

$(ECO_BUILD)/rtl/patched: $(ECO_RTL_SOURCES) $(ECO_PATCH)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(ECO_RTL_SOURCES) $(ECO_BUILD)/rtl/
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the whole top, partitions as black boxes
# ----------------------------------------------------------------------------
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_BUILD)/rtl/patched constraints/conv_top_func.sdc tools/synth.tcl
	mkdir -p $(ECO_BUILD)/synth
	$(call synth_run,conv_top,constraints/conv_top_func.sdc,$(ECO_BUILD)/synth,$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/synth.log 2>&1

memory_lef_recipe = mkdir -p $(dir $@) && $(call tcl_run,flow/memory_lef.tcl $(PLATFORM_DIR)/lef/$*.lef $@)

$(ECO_BUILD)/macros/%.lef: flow/memory_lef.tcl
	$(memory_lef_recipe)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The base is copied first, so that a rebuild of the top cannot change it
# under a running ECO. A routed base brings its extraction along, which the
# last stage writes after the database: an older one is from another run.
#
# eco_layout: build folder, output name, session environment, netlist,
# memory LEFs, base database, session inputs
define eco_layout
$(1)/base.odb: $(6)
	mkdir -p $(1)/logs
	cp $$< $$@
	rm -f $(1)/base.spef
	if [ -f $(basename $(6)).spef ]; then \
	  if [ $(6) -nt $(basename $(6)).spef ]; then echo "eco: $(basename $(6)).spef is older than $(6)"; rm -f $$@; exit 1; fi; \
	  cp $(basename $(6)).spef $(1)/base.spef; \
	fi

$(1)/cone.tsv: $(4) $(5) eco/cone.tcl $(7)
	mkdir -p $(1)/logs
	$(3) $$(call pnr_run,eco/cone.tcl,$(1)/logs/cone.log)

$(1)/edit.odb: $(1)/base.odb $(1)/cone.tsv eco/edit.tcl $(7)
	$(3) $$(call pnr_run,eco/edit.tcl,$(1)/logs/edit.log)

$(1)/$(2).odb: $(1)/edit.odb eco/final.tcl $(7)
	$(3) $$(call pnr_run,eco/final.tcl,$(1)/logs/final.log)
endef

$(eval $(call eco_layout,$(ECO_BUILD),$(ECO_NAME),$(ECO_ENV),$(ECO_NETLIST),$(ECO_MEMORY_LEFS),$(ECO_BASE),$(ECO_SCRIPTS)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(ECO_BUILD)/$(ECO_NAME).gds: $(ECO_BUILD)/$(ECO_NAME).odb flow/gds.py $(call eco_views,.gds)
	GDS_TOP=conv_top GDS_DEF=$(abspath $(ECO_BUILD)/$(ECO_NAME).def) GDS_OUT=$(abspath $@) \
	  MEMORY_LEFS="$(abspath $(ECO_MEMORY_LEFS))" BLOCK_LEFS="$(call eco_views,.lef)" \
	  BLOCK_GDS="$(call eco_views,.gds)" \
	  $(call klayout_run,flow/gds.py,$(ECO_BUILD)/logs/gds.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The same views as a level's, from the database of revision B
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_VIEW_ENV := $(ECO_ENV) $(call block_env,eco_views)

.NOTPARALLEL: eco-views
eco-views: $(call view_files,$(ECO_VIEWS),$(ECO_NAME))
$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_NAME),$(ECO_BUILD)/$(ECO_NAME),$(ECO_BUILD)/logs,$(ECO_VIEW_ENV), \
  $(ECO_SCRIPTS) constraints/conv_top_func.sdc constraints/conv_top_shift.sdc \
  $(call eco_views,_slow.lib) $(call eco_views,_typical.lib) $(call eco_views,_fast.lib)))

# ----------------------------------------------------------------------------
# Frozen list
# ----------------------------------------------------------------------------
# Sign-off's [frozen] except list names cells of the base layout, so it is
# written again from the changes report after every edit. The file is only
# rewritten when the list changes.
$(ECO_FROZEN): $(ECO_BUILD)/edit.odb eco/frozen_except.py FORCE
	python3 eco/frozen_except.py --title "cells of revision A that revision B changes" \
	  $(ECO_BUILD)/reports/changes.txt $@
