# ============================================================================
# Makefile : synthesis and layout of the convolution engine
# ============================================================================

LEVEL ?= conv_cluster

include tools/tools.mk

# ----------------------------------------------------------------------------
# Inputs of a level
# ----------------------------------------------------------------------------
BUILD      := build/$(LEVEL)
STAMPS     := $(BUILD)/stamps
RTL_FILES  ?= rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv))
SDC_FUNC   := constraints/$(LEVEL)_func.sdc
SDC_SHIFT  := constraints/$(LEVEL)_shift.sdc
NETLIST    := $(BUILD)/synth/$(LEVEL).v
SETTINGS   := flow/setup.tcl flow/$(LEVEL).cfg.tcl tools/layout_settings.tcl

MEMORY_LEFS := $(BUILD)/macros/fakeram_256x128.lef $(BUILD)/macros/fakeregfile_128x64.lef

# The top reads each partition's hand-off views. These and the constraints
# above are set, not defaulted, because they are exported: a level that
# all-levels runs would otherwise take over those of the level before.
PARTITIONS := conv_cluster conv_tail
BLOCKS     := $(if $(filter conv_top,$(LEVEL)),$(PARTITIONS))

BLOCK_LEFS         := $(foreach part,$(BLOCKS),build/$(part)/views/$(part).lef)
BLOCK_LIBS_SLOW    := $(foreach part,$(BLOCKS),build/$(part)/views/$(part)_slow.lib)
BLOCK_LIBS_FAST    := $(foreach part,$(BLOCKS),build/$(part)/views/$(part)_fast.lib)
BLOCK_LIBS_TYPICAL := $(foreach part,$(BLOCKS),build/$(part)/views/$(part)_typical.lib)
BLOCK_GDS          := $(foreach part,$(BLOCKS),build/$(part)/views/$(part).gds)

# Every layout stage runs again when settings, constraints or the
# partitions' timing views change, even where its input layout does not
STAGE_INPUTS := $(SETTINGS) $(SDC_FUNC) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST)

export LEVEL PLATFORM_DIR THREADS SDC_FUNC SDC_SHIFT
export BUILD_DIR    = $(abspath $(BUILD))
export NETLIST_FILE = $(abspath $(NETLIST))
export BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST BLOCK_LIBS_TYPICAL

STAGES := floorplan pdn scan place cts global_route route final

.PHONY: all synth $(STAGES) gds views picture all-levels clean-level FORCE
all: views

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs changes: the stamp is
# rewritten then, and its date is what make compares.
define stamp
	@mkdir -p $(STAMPS)
	@cat $(1) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.md5: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan.md5: $(NETLIST) $(MEMORY_LEFS) $(SETTINGS) flow/floorplan.tcl FORCE
	$(call stamp,$(NETLIST) $(MEMORY_LEFS) $(STAGE_INPUTS) flow/floorplan.tcl $(BLOCK_LEFS))

$(STAMPS)/pdn.md5: $(BUILD)/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,$(BUILD)/floorplan.def $(STAGE_INPUTS) flow/pdn.tcl)

$(STAMPS)/scan.md5: $(BUILD)/pdn.odb flow/scan.tcl FORCE
	$(call stamp,$(BUILD)/pdn.def $(STAGE_INPUTS) flow/scan.tcl)

$(STAMPS)/place.md5: $(BUILD)/scan.odb flow/place.tcl FORCE
	$(call stamp,$(BUILD)/scan.def $(STAGE_INPUTS) flow/place.tcl $(wildcard flow/spares.tcl))

$(STAMPS)/cts.md5: $(BUILD)/place.odb flow/cts.tcl FORCE
	$(call stamp,$(BUILD)/place.def $(STAGE_INPUTS) flow/cts.tcl)

$(STAMPS)/global_route.md5: $(BUILD)/cts.odb flow/global_route.tcl FORCE
	$(call stamp,$(BUILD)/cts.def $(STAGE_INPUTS) flow/global_route.tcl)

$(STAMPS)/route.md5: $(BUILD)/global_route.odb flow/route.tcl FORCE
	$(call stamp,$(BUILD)/global_route.def $(STAGE_INPUTS) flow/route.tcl)

$(STAMPS)/final.md5: $(BUILD)/route.odb flow/final.tcl FORCE
	$(call stamp,$(BUILD)/route.def $(STAGE_INPUTS) flow/final.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)/synth
	$(call synth_run,$(LEVEL),$(SDC_FUNC),$(BUILD)/synth,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1
	@touch $@

# ----------------------------------------------------------------------------
# Memory LEFs
# ----------------------------------------------------------------------------
# Run-time copies whose supply bars keep clear of the signal pins
$(BUILD)/macros/%.lef: flow/memory_lef.tcl
	$(call tcl_run,flow/memory_lef.tcl $(PLATFORM_DIR)/lef/$*.lef $@)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

$(BUILD)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/$*.tcl,$(BUILD)/logs/$*.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Cells stay instances of the kit's layouts; the memories stay empty. The top
# takes in its partitions' GDS.
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py $(BLOCK_GDS)
	GDS_TOP=$(LEVEL) GDS_DEF=$(abspath $(BUILD)/final.def) GDS_OUT=$(abspath $@) \
	  MEMORY_LEFS="$(abspath $(MEMORY_LEFS))" BLOCK_GDS="$(abspath $(BLOCK_GDS))" \
	  $(call klayout_run,flow/gds.py,$(BUILD)/logs/gds.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# LEF and one timing view per corner, each corner in a session of its own,
# beside the GDS, netlist, parasitics and constraints of the final layout
VIEWS := $(BUILD)/views
views: $(VIEWS)/$(LEVEL).lef
$(VIEWS)/$(LEVEL).lef: $(BUILD)/final.odb $(BUILD)/final.gds flow/abstract.tcl
	@mkdir -p $(VIEWS)
	ABSTRACT_CORNER=slow $(call pnr_run,flow/abstract.tcl,$(BUILD)/logs/views_slow.log)
	ABSTRACT_CORNER=fast $(call pnr_run,flow/abstract.tcl,$(BUILD)/logs/views_fast.log)
	ABSTRACT_CORNER=typical $(call pnr_run,flow/abstract.tcl,$(BUILD)/logs/views_typical.log)
	cp $(BUILD)/final.gds  $(VIEWS)/$(LEVEL).gds
	cp $(BUILD)/final.v    $(VIEWS)/$(LEVEL).v
	cp $(BUILD)/final.spef $(VIEWS)/$(LEVEL).spef
	cp $(BUILD)/final.sdc  $(VIEWS)/$(LEVEL).sdc
	@touch $@

# ----------------------------------------------------------------------------
# Every level in order
# ----------------------------------------------------------------------------
all-levels:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) views &&) $(MAKE) LEVEL=conv_top views

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(stage).def),$(stage))))

picture:
	@mkdir -p runs
	PICTURE_DEF=$(abspath $(BUILD)/$(PICTURE_STAGE).def) PICTURE_PNG=$(abspath runs/$(LEVEL).png) \
	  $(call klayout_run,flow/picture.py,$(BUILD)/logs/picture.log)

clean-level:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Testbench, checks, revision B, integration and sign-off
# ----------------------------------------------------------------------------
include tb/bench.mk
include checks/checks.mk
include eco/eco.mk
include ci.mk
include signoff.mk
include murphi/model.mk
