# ============================================================================
# idle.mk : the tail-idle status as a metal-only ECO on every changed level
# ============================================================================

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------
# rtl/ stays the base. Revision A with the change is rtl/ with the idle
# patch, revision B the same after revision B's patch.
IDLE_PATCH       := eco/tail_idle.patch
IDLE_BUILD       := $(BUILD_ROOT)/idle
IDLE_REVB_BUILD  := $(BUILD_ROOT)/idle-revb
IDLE_RTL_FILES   := $(patsubst rtl/%,$(IDLE_BUILD)/rtl/%,$(ECO_RTL_SOURCES))
IDLE_REVB_FILES  := $(patsubst rtl/%,$(IDLE_REVB_BUILD)/rtl/%,$(ECO_RTL_SOURCES))

.PHONY: idle idle-tail idle-top idle-revb idle-synth idle-frozen

idle: idle-tail idle-top idle-revb

$(IDLE_BUILD)/rtl/patched: $(ECO_RTL_SOURCES) $(IDLE_PATCH)
	rm -rf $(IDLE_BUILD)/rtl
	mkdir -p $(IDLE_BUILD)/rtl
	cp $(ECO_RTL_SOURCES) $(IDLE_BUILD)/rtl/
	patch -p1 -d $(IDLE_BUILD) --no-backup-if-mismatch < $(IDLE_PATCH)
	touch $@

$(IDLE_REVB_BUILD)/rtl/patched: $(ECO_RTL_SOURCES) $(ECO_PATCH) $(IDLE_PATCH)
	rm -rf $(IDLE_REVB_BUILD)/rtl
	mkdir -p $(IDLE_REVB_BUILD)/rtl
	cp $(ECO_RTL_SOURCES) $(IDLE_REVB_BUILD)/rtl/
	patch -p1 -d $(IDLE_REVB_BUILD) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -d $(IDLE_REVB_BUILD) --no-backup-if-mismatch < $(IDLE_PATCH)
	touch $@

# idle_synth: folder, level, constraints, sources
define idle_synth
$(1)/synth/$(2).v: $(1)/rtl/patched $(3) tools/synth.tcl
	mkdir -p $(1)/synth/$(2)
	$$(call synth_run,$(2),$(3),$(1)/synth/$(2),$(4)) > $(1)/synth/$(2).log 2>&1
	cp $(1)/synth/$(2)/$(2).v $$@
endef

$(eval $(call idle_synth,$(IDLE_BUILD),conv_tail,constraints/conv_tail_func.sdc,$(IDLE_RTL_FILES)))
$(eval $(call idle_synth,$(IDLE_BUILD),conv_top,constraints/conv_top_func.sdc,$(IDLE_RTL_FILES)))
$(eval $(call idle_synth,$(IDLE_REVB_BUILD),conv_top,constraints/conv_top_func.sdc,$(IDLE_REVB_FILES)))

idle-synth: $(IDLE_BUILD)/synth/conv_tail.v $(IDLE_BUILD)/synth/conv_top.v $(IDLE_REVB_BUILD)/synth/conv_top.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The base's database, DEF and extraction are copied first, so that a
# rebuild of the base cannot change them under a running ECO. The edit wires
# the change onto spares and routes it; the last stage is revision B's.
#
# metal_layout: build folder, output name, session environment, base files
# without suffix, change settings
define metal_layout
$(1)/base.odb: $(4).odb
	mkdir -p $(1)/logs $(1)/macros
	@if [ $(4).odb -nt $(4).spef ]; then echo "eco: $(4).spef is older than $(4).odb"; exit 1; fi
	cp $(4).odb $$@
	cp $(4).def $(1)/base.def
	cp $(4).spef $(1)/base.spef

$(1)/macros/%.lef: flow/memory_lef.tcl
	$$(memory_lef_recipe)

$(1)/edit.odb: $(1)/base.odb eco/metal.tcl eco/setup.tcl $(5) $(1)/macros/fakeram_256x128.lef $(1)/macros/fakeregfile_128x64.lef
	$(3) $$(call pnr_run,eco/metal.tcl,$(1)/logs/edit.log)

$(1)/$(2).odb: $(1)/edit.odb eco/final.tcl
	$(3) $$(call pnr_run,eco/final.tcl,$(1)/logs/final.log)
endef

# idle_env: level, build folder, change settings, partitions' view function
idle_env = LEVEL=$(1) BUILD_DIR=$(abspath $(2)) \
  SDC_FUNC=constraints/$(1)_func.sdc SDC_SHIFT=constraints/$(1)_shift.sdc \
  ECO_BASE=$(abspath $(2)/base.odb) ECO_STAGE=final ECO_SETTINGS=$(3) ECO_NAME=$(1) \
  $(if $(4),ECO_BASE_DEF=$(abspath $(2)/base.def) $(call block_env,$(4)),BLOCK_LEFS= BLOCK_LIBS_SLOW= BLOCK_LIBS_FAST= BLOCK_LIBS_TYPICAL=)

# The tops read the cluster's views and the changed tail's
IDLE_TAIL_BUILD := $(BUILD_ROOT)/idle-tail
IDLE_TOP_BUILD  := $(BUILD_ROOT)/idle-top
IDLE_B_BUILD    := $(BUILD_ROOT)/idle-revb-top
idle_part_view   = $(if $(filter conv_tail,$(1)),$(IDLE_TAIL_BUILD)/views/conv_tail$(2),$(call handoff_view,$(1),$(2)))
idle_views       = $(abspath $(foreach part,$(PARTITIONS),$(call idle_part_view,$(part),$(1))))

IDLE_TAIL_ENV := $(call idle_env,conv_tail,$(IDLE_TAIL_BUILD),eco/idle_tail.tcl,)
IDLE_TOP_ENV  := $(call idle_env,conv_top,$(IDLE_TOP_BUILD),eco/idle_top.tcl,idle_views)
IDLE_B_ENV    := $(call idle_env,conv_top,$(IDLE_B_BUILD),eco/idle_top.tcl,idle_views) ECO_NAME=conv_top_revb

$(eval $(call metal_layout,$(IDLE_TAIL_BUILD),conv_tail,$(IDLE_TAIL_ENV),$(BUILD_ROOT)/conv_tail/final,eco/idle_tail.tcl))
$(eval $(call metal_layout,$(IDLE_TOP_BUILD),conv_top,$(IDLE_TOP_ENV),$(BUILD_ROOT)/conv_top/final,eco/idle_top.tcl $(call idle_views,.lef)))
$(eval $(call metal_layout,$(IDLE_B_BUILD),conv_top_revb,$(IDLE_B_ENV),$(ECO_BUILD)/$(ECO_NAME),eco/idle_top.tcl $(call idle_views,.lef)))

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------
# idle_gds: build folder, name, top cell, partitions' GDS, partitions' LEFs
define idle_gds
$(1)/$(2).gds: $(1)/$(2).odb flow/gds.py $(4)
	GDS_TOP=$(3) GDS_DEF=$(abspath $(1)/$(2).def) GDS_OUT=$(abspath $$@) \
	  MEMORY_LEFS="$(abspath $(1)/macros/fakeram_256x128.lef $(1)/macros/fakeregfile_128x64.lef)" \
	  BLOCK_LEFS="$(strip $(5))" BLOCK_GDS="$(strip $(4))" \
	  $$(call klayout_run,flow/gds.py,$(1)/logs/gds.log)
endef

$(eval $(call idle_gds,$(IDLE_TAIL_BUILD),conv_tail,conv_tail,,))
$(eval $(call idle_gds,$(IDLE_TOP_BUILD),conv_top,conv_top,$(call idle_views,.gds),$(call idle_views,.lef)))
$(eval $(call idle_gds,$(IDLE_B_BUILD),conv_top_revb,conv_top,$(call idle_views,.gds),$(call idle_views,.lef)))

IDLE_VIEW_INPUTS := eco/setup.tcl flow/setup.tcl constraints/conv_tail_func.sdc constraints/conv_tail_shift.sdc \
                    constraints/conv_top_func.sdc constraints/conv_top_shift.sdc

$(eval $(call view_rules,$(IDLE_TAIL_BUILD)/views,conv_tail,$(IDLE_TAIL_BUILD)/conv_tail,$(IDLE_TAIL_BUILD)/logs,$(IDLE_TAIL_ENV),$(IDLE_VIEW_INPUTS)))
$(eval $(call view_rules,$(IDLE_TOP_BUILD)/views,conv_top,$(IDLE_TOP_BUILD)/conv_top,$(IDLE_TOP_BUILD)/logs,$(IDLE_TOP_ENV),$(IDLE_VIEW_INPUTS) \
  $(call idle_views,_slow.lib) $(call idle_views,_typical.lib) $(call idle_views,_fast.lib)))
$(eval $(call view_rules,$(IDLE_B_BUILD)/views,conv_top_revb,$(IDLE_B_BUILD)/conv_top_revb,$(IDLE_B_BUILD)/logs,$(IDLE_B_ENV),$(IDLE_VIEW_INPUTS) \
  $(call idle_views,_slow.lib) $(call idle_views,_typical.lib) $(call idle_views,_fast.lib)))

.NOTPARALLEL: idle-tail idle-top idle-revb
idle-tail: $(IDLE_TAIL_BUILD)/conv_tail.gds $(call view_files,$(IDLE_TAIL_BUILD)/views,conv_tail) $(IDLE_BUILD)/synth/conv_tail.v
idle-top: idle-tail $(IDLE_TOP_BUILD)/conv_top.gds $(call view_files,$(IDLE_TOP_BUILD)/views,conv_top) $(IDLE_BUILD)/synth/conv_top.v
idle-revb: idle-tail $(IDLE_B_BUILD)/conv_top_revb.gds $(call view_files,$(IDLE_B_BUILD)/views,conv_top_revb) $(IDLE_REVB_BUILD)/synth/conv_top.v

# ----------------------------------------------------------------------------
# Frozen lists
# ----------------------------------------------------------------------------
# Each changed level's sign-off freezes it against its base; the except
# list names the renamed spare flop, its register and the new port
IDLE_FROZEN := signoff/conv_tail.idle.toml signoff/conv_top.idle.toml signoff/conv_top_revb.idle.toml

# idle_frozen: list file, build folder, title
define idle_frozen
$(1): $(2)/edit.odb eco/frozen_except.py FORCE
	python3 eco/frozen_except.py --title "$(3)" $(2)/reports/changes.txt $$@
endef

$(eval $(call idle_frozen,signoff/conv_tail.idle.toml,$(IDLE_TAIL_BUILD),cells of the tail's base that the idle status changes))
$(eval $(call idle_frozen,signoff/conv_top.idle.toml,$(IDLE_TOP_BUILD),cells of the top's base that the idle status changes))
$(eval $(call idle_frozen,signoff/conv_top_revb.idle.toml,$(IDLE_B_BUILD),cells of revision B that the idle status changes))

idle-frozen: $(IDLE_FROZEN)
idle: idle-frozen

# ----------------------------------------------------------------------------
# Testbench runs of the idle status
# ----------------------------------------------------------------------------
# The idle runs on the RTL with the change, which the bench is told has the
# status bit. Their sources are the patched copy, so they get a build folder
# of their own.
IDLE_BENCH_BUILD := $(BUILD_ROOT)/bench-idle

.PHONY: bench-idle
bench-idle: $(IDLE_BUILD)/rtl/patched
	$(MAKE) -s bench-idle-runs BENCH_BUILD=$(IDLE_BENCH_BUILD) BENCH_RTL="$(IDLE_RTL_FILES)" BENCH_EXTRA=+tail_idle

# ----------------------------------------------------------------------------
# Layouts of the release
# ----------------------------------------------------------------------------
# The project's checks read build/LEVEL/final.*; this folder gives them the
# release's layouts under those names: the cluster's base, and the tail and
# top with the change, each beside its base's floorplan, placement and
# memory views
RELEASE_LAYOUTS := $(BUILD_ROOT)/release

# release_level: level, folder and name of its final files, folder of its views
define release_level
	mkdir -p $(RELEASE_LAYOUTS)/$(1)
	for suffix in def v spef gds; do ln -sfn $(abspath $(2)).$$suffix $(RELEASE_LAYOUTS)/$(1)/final.$$suffix; done
	for stage in floorplan place; do ln -sfn $(abspath $(BUILD_ROOT)/$(1))/$$stage.def $(RELEASE_LAYOUTS)/$(1)/$$stage.def; done
	ln -sfn $(abspath $(BUILD_ROOT)/$(1))/macros $(RELEASE_LAYOUTS)/$(1)/macros
	ln -sfn $(abspath $(3)) $(RELEASE_LAYOUTS)/$(1)/views
endef

.PHONY: release-layouts
release-layouts: idle
	rm -rf $(RELEASE_LAYOUTS)
	$(call release_level,conv_cluster,$(BUILD_ROOT)/conv_cluster/final,$(BUILD_ROOT)/conv_cluster/views)
	$(call release_level,conv_tail,$(IDLE_TAIL_BUILD)/conv_tail,$(IDLE_TAIL_BUILD)/views)
	$(call release_level,conv_top,$(IDLE_TOP_BUILD)/conv_top,$(IDLE_TOP_BUILD)/views)
