# ============================================================================
# Makefile : synthesis and layout of the convolution engine
# ============================================================================

LEVEL ?= conv_cluster

include tools/tools.mk

# ----------------------------------------------------------------------------
# Inputs of a level
# ----------------------------------------------------------------------------
BUILD_ROOT ?= build
BUILD      := $(BUILD_ROOT)/$(LEVEL)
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

# handoff_view: partition, suffix
handoff_view = $(BUILD_ROOT)/$(1)/views/$(1)$(2)

# block_env: a function that gives the partitions' views of a suffix
block_env = BLOCK_LEFS="$(call $(1),.lef)" BLOCK_LIBS_SLOW="$(call $(1),_slow.lib)" \
            BLOCK_LIBS_TYPICAL="$(call $(1),_typical.lib)" BLOCK_LIBS_FAST="$(call $(1),_fast.lib)"
handoff_views = $(abspath $(foreach part,$(BLOCKS),$(call handoff_view,$(part),$(1))))

BLOCK_LEFS         := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),.lef))
BLOCK_LIBS_SLOW    := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),_slow.lib))
BLOCK_LIBS_FAST    := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),_fast.lib))
BLOCK_LIBS_TYPICAL := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),_typical.lib))
BLOCK_LATENCIES    := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),_latency.tcl))
BLOCK_GDS          := $(foreach part,$(BLOCKS),$(call handoff_view,$(part),.gds))
HANDOFF_LIBS       := $(foreach corner,slow typical fast,$(foreach part,$(BLOCKS),$(call handoff_view,$(part),_$(corner).lib)))
HANDOFF_ENV        := $(call block_env,handoff_views)

# Every layout stage runs again when settings, constraints or the
# partitions' timing views change, even where its input layout does not
STAGE_INPUTS := $(SETTINGS) $(SDC_FUNC) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(BLOCK_LATENCIES)

export LEVEL PLATFORM_DIR THREADS SDC_FUNC SDC_SHIFT
export BUILD_DIR    = $(abspath $(BUILD))
export NETLIST_FILE = $(abspath $(NETLIST))
export BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST BLOCK_LIBS_TYPICAL BLOCK_LATENCIES

STAGES := floorplan pdn scan place cts global_route route final

.PHONY: all synth $(STAGES) gds views picture clock-picture all-levels clean-level FORCE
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
	$(call stamp,$(NETLIST) $(MEMORY_LEFS) $(STAGE_INPUTS) flow/floorplan.tcl $(BLOCK_LEFS) $(wildcard flow/$(LEVEL)_pins.tcl))

$(STAMPS)/pdn.md5: $(BUILD)/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,$(BUILD)/floorplan.def $(STAGE_INPUTS) flow/pdn.tcl)

$(STAMPS)/scan.md5: $(BUILD)/pdn.odb flow/scan.tcl FORCE
	$(call stamp,$(BUILD)/pdn.def $(STAGE_INPUTS) flow/scan.tcl)

$(STAMPS)/place.md5: $(BUILD)/scan.odb flow/place.tcl FORCE
	$(call stamp,$(BUILD)/scan.def $(STAGE_INPUTS) flow/place.tcl $(wildcard flow/spares.tcl))

$(STAMPS)/cts.md5: $(BUILD)/place.odb flow/cts.tcl FORCE
	$(call stamp,$(BUILD)/place.def $(STAGE_INPUTS) flow/cts.tcl flow/clock_balance.tcl)

$(STAMPS)/global_route.md5: $(BUILD)/cts.odb flow/global_route.tcl FORCE
	$(call stamp,$(BUILD)/cts.def $(STAGE_INPUTS) flow/global_route.tcl)

$(STAMPS)/route.md5: $(BUILD)/global_route.odb flow/route.tcl FORCE
	$(call stamp,$(BUILD)/global_route.def $(STAGE_INPUTS) flow/route.tcl flow/clock_balance.tcl)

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
# The routed database, GDS, netlist and SPEF are copied into views/, and the
# other views are written from those copies. Each corner's Liberty comes from
# a session of its own, each mode's constraints from another.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

# view_files: folder, name
view_files = $(addprefix $(1)/$(2),.odb .v .gds .lef _latency.tcl \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# The kit has one set of extraction rules, so every corner's SPEF is a copy of
# the one extraction. That is written after the database in the same session:
# an older SPEF is from another run. The copy step also deletes the single
# SPEF and SDC that earlier builds handed off, so that none is left stale.
#
# view_rules: folder, name, layout files without suffix, log folder,
# session environment, session inputs
define view_rules
$(1)/$(2).odb $(1)/$(2).v $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).spef) &: $(3).odb
	@if [ $(3).odb -nt $(3).spef ]; then echo "views: $(3).spef is older than $(3).odb"; exit 1; fi
	@mkdir -p $(1)
	rm -f $(1)/$(2).spef $(1)/$(2).sdc
	cp -p $(3).odb $(1)/$(2).odb
	cp -p $(3).v   $(1)/$(2).v
	$(foreach corner,$(VIEW_CORNERS),cp -p $(3).spef $(1)/$(2)_$(corner).spef &&) true

$(1)/$(2).gds: $(3).gds
	@mkdir -p $(1)
	cp -p $$< $$@

$(1)/$(2)_slow.lib $(1)/$(2).lef $(1)/$(2)_latency.tcl &: $(1)/$(2).odb flow/abstract.tcl $(6)
	$(5) ABSTRACT_CORNER=slow VIEW_NAME=$(abspath $(1)/$(2)) $$(call pnr_run,flow/abstract.tcl,$(4)/views_slow.log)

$(1)/$(2)_%.lib: $(1)/$(2).odb flow/abstract.tcl $(6)
	$(5) ABSTRACT_CORNER=$$* VIEW_NAME=$(abspath $(1)/$(2)) $$(call pnr_run,flow/abstract.tcl,$(4)/views_$$*.log)

$(1)/$(2)_%.sdc: $(1)/$(2).odb flow/mode_sdc.tcl $(6)
	$(5) VIEW_MODE=$$* VIEW_NAME=$(abspath $(1)/$(2)) $$(call pnr_run,flow/mode_sdc.tcl,$(4)/views_$$*.log)
endef

# Every session copies the single-view libraries into libraries/ as it
# starts, so the views are made one at a time
VIEWS := $(BUILD)/views
.NOTPARALLEL: views
views: $(call view_files,$(VIEWS),$(LEVEL))
$(eval $(call view_rules,$(VIEWS),$(LEVEL),$(BUILD)/final,$(BUILD)/logs,$(HANDOFF_ENV),flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) \
  $(HANDOFF_LIBS)))

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from the LEF and Liberty of each level, so those
# of the release are kept in views/. Sign-off's rebuilt check holds them equal
# to a fresh build; this target copies a fresh build over them.
ABSTRACT_LEVELS := conv_cluster:$(BUILD_ROOT)/conv_cluster/views conv_tail:$(BUILD_ROOT)/conv_tail/views \
                   conv_top:$(BUILD_ROOT)/conv_top/views conv_top_revb:$(BUILD_ROOT)/eco/views

.PHONY: abstracts
abstracts:
	@for entry in $(ABSTRACT_LEVELS); do \
	  name=$${entry%%:*}; folder=$${entry#*:}; \
	  mkdir -p views/$$name; \
	  for suffix in .lef _slow.lib _typical.lib _fast.lib; do \
	    cp $$folder/$$name$$suffix views/$$name/ || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Every level in order
# ----------------------------------------------------------------------------
all-levels:
	$(foreach part,$(PARTITIONS),$(MAKE) LEVEL=$(part) views &&) $(MAKE) LEVEL=conv_top views

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(stage).def),$(stage))))

PICTURE_DIR   ?= runs
PICTURE_LOGS  ?= $(BUILD)/logs
PICTURE_INPUT  = PICTURE_DEF=$(abspath $(BUILD)/$(PICTURE_STAGE).def) PICTURE_LEFS="$(abspath $(MEMORY_LEFS))" \
                 BLOCK_DEFS="$(foreach part,$(BLOCKS),$(abspath $(dir $(BUILD))$(part)/final.def))"

picture:
	@mkdir -p $(PICTURE_DIR) $(PICTURE_LOGS)
	$(PICTURE_INPUT) PICTURE_PNG=$(abspath $(PICTURE_DIR)/$(LEVEL).png) \
	  $(call klayout_run,flow/picture.py,$(PICTURE_LOGS)/picture.log) || { cat $(PICTURE_LOGS)/picture.log; exit 1; }

clock-picture:
	@mkdir -p $(PICTURE_DIR) $(PICTURE_LOGS)
	$(PICTURE_INPUT) PICTURE_PNG=$(abspath $(PICTURE_DIR)/$(LEVEL)_clock.png) \
	  $(call klayout_run,flow/clock_picture.py,$(PICTURE_LOGS)/clock_picture.log) || { cat $(PICTURE_LOGS)/clock_picture.log; exit 1; }

clean-level:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Testbench, checks, revision B, integration and sign-off
# ----------------------------------------------------------------------------
# The bench reads the tail's idle status in STATUS only when told that the
# RTL has it
BENCH_EXTRA ?= +tail_idle

include tb/bench.mk
include checks/checks.mk
include eco/eco.mk
include ci.mk
include signoff.mk
include murphi/model.mk

# ----------------------------------------------------------------------------
# Idle-status runs of the bench
# ----------------------------------------------------------------------------
# A run that stands in signoff/pending stays open: its failure is reported
# and does not fail the target, and a listed run that passes does
.PHONY: bench-idle
bench-idle: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_IDLE_RUNS); do \
	  listed=$$(grep -c "^$$run " signoff/pending 2>/dev/null); \
	  if $(MAKE) -s bench-run-$$run; then \
	    if [ "$${listed:-0}" != 0 ]; then echo "bench-idle: $$run passes but stands in signoff/pending"; status=1; fi; \
	  elif [ "$${listed:-0}" != 0 ]; then \
	    echo "bench-idle: $$run OPEN (listed in signoff/pending)"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power breakdown of the last whole sign-off runs
# ----------------------------------------------------------------------------
# Reads each level's power check in build/signoff/LEVEL; the top counts each
# partition at its own run's figure, as sign-off does.
POWER_RUNS := $(BUILD_ROOT)/signoff
POWER_OUT  ?= runs/power/latest
POWER_RUN  ?= the whole sign-off runs in $(POWER_RUNS)
power_mw    = $(shell python3 -c "import json; print(json.load(open('$(POWER_RUNS)/$(1)/report.json'))['figures']['power_mw'])")
power_fixed_conv_cluster := --fixed fakeram_256x128=2.0
power_fixed_conv_tail    := --fixed fakeregfile_128x64=1.2
power_fixed_conv_top      = --fixed conv_cluster=$(call power_mw,conv_cluster) --fixed conv_tail=$(call power_mw,conv_tail)

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(foreach level,conv_cluster conv_tail conv_top,python3 tools/power_breakdown.py $(POWER_RUNS)/$(level)/power/instances.tsv \
	  --netlist $(BUILD_ROOT)/$(level)/final.v --activity $(POWER_RUNS)/$(level)/activity/activity.tcl \
	  --report $(POWER_RUNS)/$(level)/report.json $(power_fixed_$(level)) --level $(level) \
	  --run "$(POWER_RUN)" > $(POWER_OUT)/$(level).txt &&) true
