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
SDC_FUNC   ?= constraints/$(LEVEL)_func.sdc
SDC_SHIFT  ?= constraints/$(LEVEL)_shift.sdc
NETLIST    := $(BUILD)/synth/$(LEVEL).v
SETTINGS   := flow/setup.tcl flow/$(LEVEL).cfg.tcl

# The top reads each partition's abstract and timing views
ifeq ($(LEVEL),conv_top)
BLOCK_LEFS      ?= build/conv_cluster/abstract/conv_cluster.lef build/conv_tail/abstract/conv_tail.lef
BLOCK_LIBS_SLOW ?= build/conv_cluster/abstract/conv_cluster_slow.lib build/conv_tail/abstract/conv_tail_slow.lib
BLOCK_LIBS_FAST ?= build/conv_cluster/abstract/conv_cluster_fast.lib build/conv_tail/abstract/conv_tail_fast.lib
endif

export LEVEL PLATFORM_DIR THREADS SDC_FUNC SDC_SHIFT
export BUILD_DIR  = $(abspath $(BUILD))
export NETLIST_FILE = $(abspath $(NETLIST))
export BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST

STAGES := floorplan pdn scan place cts route final

.PHONY: all synth $(STAGES) picture abstract clean-level FORCE
all: final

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

$(STAMPS)/floorplan.md5: $(NETLIST) $(SETTINGS) flow/floorplan.tcl FORCE
	$(call stamp,$(NETLIST) $(SETTINGS) $(SDC_FUNC) flow/floorplan.tcl)

$(STAMPS)/pdn.md5: $(BUILD)/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,$(BUILD)/floorplan.def $(SETTINGS) flow/pdn.tcl)

$(STAMPS)/scan.md5: $(BUILD)/pdn.odb flow/scan.tcl FORCE
	$(call stamp,$(BUILD)/pdn.def $(SETTINGS) flow/scan.tcl)

$(STAMPS)/place.md5: $(BUILD)/scan.odb flow/place.tcl FORCE
	$(call stamp,$(BUILD)/scan.def $(SETTINGS) flow/place.tcl)

$(STAMPS)/cts.md5: $(BUILD)/place.odb flow/cts.tcl FORCE
	$(call stamp,$(BUILD)/place.def $(SETTINGS) flow/cts.tcl)

$(STAMPS)/route.md5: $(BUILD)/cts.odb flow/route.tcl FORCE
	$(call stamp,$(BUILD)/cts.def $(SETTINGS) flow/route.tcl)

$(STAMPS)/final.md5: $(BUILD)/route.odb flow/final.tcl FORCE
	$(call stamp,$(BUILD)/route.def $(SETTINGS) flow/final.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)/synth
	$(call synth_run,$(LEVEL),$(SDC_FUNC),$(BUILD)/synth,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1
	@touch $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

$(BUILD)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/$*.tcl,$(BUILD)/logs/$*.log)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# LEF and one timing view per corner, each corner in a session of its own
ABSTRACT_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))

abstract:
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=slow $(call pnr_run,flow/abstract.tcl,$(BUILD)/logs/abstract_slow.log)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=fast $(call pnr_run,flow/abstract.tcl,$(BUILD)/logs/abstract_fast.log)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(stage).def),$(stage))))

picture:
	@mkdir -p runs
	PICTURE_DEF=$(abspath $(BUILD)/$(PICTURE_STAGE).def) PICTURE_PNG=$(abspath runs/$(LEVEL).png) \
	  $(call picture_run,flow/picture.py,$(BUILD)/logs/picture.log)

clean-level:
	rm -rf $(BUILD)

FORCE:
