# ============================================================================
# eco.mk : revision B as an ECO on the routed top of revision A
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
ECO_SCRIPTS     := eco/setup.tcl flow/setup.tcl flow/conv_top.cfg.tcl
ECO_PARTITIONS  := conv_cluster conv_tail
eco_views        = $(foreach part,$(ECO_PARTITIONS),$(abspath $(BUILD_ROOT)/$(part)/views/$(part)$(1)))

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
  ECO_NAME=$(ECO_NAME)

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

$(ECO_BUILD)/macros/%.lef: flow/memory_lef.tcl
	mkdir -p $(dir $@)
	$(call tcl_run,flow/memory_lef.tcl $(PLATFORM_DIR)/lef/$*.lef $@)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The base is copied first, so that a rebuild of the top cannot change it
# under a running ECO. A routed base brings its extraction along, which the
# last stage writes after the database: an older one is from another run.
$(ECO_BUILD)/base.odb: $(ECO_BASE)
	mkdir -p $(ECO_BUILD)/logs
	cp $< $@
	rm -f $(ECO_BUILD)/base.spef
	if [ -f $(ECO_BASE_SPEF) ]; then \
	  if [ $(ECO_BASE) -nt $(ECO_BASE_SPEF) ]; then echo "eco: $(ECO_BASE_SPEF) is older than $(ECO_BASE)"; rm -f $@; exit 1; fi; \
	  cp $(ECO_BASE_SPEF) $(ECO_BUILD)/base.spef; \
	fi

$(ECO_BUILD)/cone.tsv: $(ECO_NETLIST) $(ECO_MEMORY_LEFS) eco/cone.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(call pnr_run,eco/cone.tcl,$(ECO_BUILD)/logs/cone.log)

$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/base.odb $(ECO_BUILD)/cone.tsv eco/edit.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(call pnr_run,eco/edit.tcl,$(ECO_BUILD)/logs/edit.log)

$(ECO_BUILD)/$(ECO_NAME).odb: $(ECO_BUILD)/edit.odb eco/final.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(call pnr_run,eco/final.tcl,$(ECO_BUILD)/logs/final.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(ECO_BUILD)/$(ECO_NAME).gds: $(ECO_BUILD)/$(ECO_NAME).odb flow/gds.py
	GDS_TOP=conv_top GDS_DEF=$(abspath $(ECO_BUILD)/$(ECO_NAME).def) GDS_OUT=$(abspath $@) \
	  MEMORY_LEFS="$(abspath $(ECO_MEMORY_LEFS))" BLOCK_LEFS="$(call eco_views,.lef)" \
	  BLOCK_GDS="$(call eco_views,.gds)" \
	  $(call klayout_run,flow/gds.py,$(ECO_BUILD)/logs/gds.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The same views as a level's, from the database of revision B
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_VIEW_ENV := $(ECO_ENV) BLOCK_LIBS_TYPICAL="$(call eco_views,_typical.lib)"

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
	python3 eco/frozen_except.py $(ECO_BUILD)/reports/changes.txt $@
