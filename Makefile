# ============================================================================
# Makefile : synthesis and placement of the partition and the top
# ============================================================================

SHELL        := bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := place

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS  ?= 8
PART_THREADS ?= 4
TOP_THREADS  ?= 8
VT_FLAVOURS  ?= R L SL
PYTHON       ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PART := build/wfs_part
TOP  := build/wfs_top

# Release 1.2's top is release 1.1's routed top with the beat-header phase
# ECO, whose patched sources stand in a copy of the frozen tree.
ECO      := build/wfs_top_eco
ECO_TREE := build/eco/tree

# Release 1.3 adds spare cells to both levels in folders of their own
# (mk/spare.mk), release 1.4 fixes the top in metal on release 1.3's
# (mk/eco_dropped.mk), and release 1.5 changes release 1.4's top and both
# levels' constraints (mk/eco_status.mk). The project's own checks and the
# hand-off take the spared partition, with its views under the patched
# constraints, and the changed top.
CHECK_PART       := build/wfs_part_spare
CHECK_PART_VIEWS := build/wfs_part_status
CHECK_TOP        := build/wfs_top_eco_status
CHECK_PART_ENV    = $(STATUS_PART_ENV)
CHECK_TOP_ENV     = $(STATUS_ENV)
CHECK_PART_RUN   := wfs_part_spare
CHECK_TOP_RUN    := wfs_top_eco_status
CHECK_TOP_SYNTH  := build/wfs_top_eco_status/synth.v
CHECK_TREE       := build/eco_status/tree
CHECK_DESIGN     := build/eco_status/design.json

PART_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wfs_part.json"))["files"]))')
TOP_RTL  ?= rtl/wfs_pkg.sv $(filter-out rtl/wfs_pkg.sv,$(wildcard rtl/*.sv))

PART_MACROS := fakeram_256x64 fakeregfile_128x64
TOP_MACROS  := fakeram7_256x256 fakeram7_64x256

FLOW_FILES := flow/setup.tcl flow/checks.tcl $(TOOL_FILES)
PART_VIEWS := $(PART)/wfs_part.lef $(foreach role,slow typical fast,$(PART)/wfs_part_$(role).lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A step's stamp holds the hash of its inputs and settings and is rewritten
# only when that hash changes, so steps follow content and not file dates.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Settings of each level
# ----------------------------------------------------------------------------
# Each level's thread count is pinned, since the placer and the repairs
# give other results with other counts.
COMMON_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="$(VT_FLAVOURS)" FLOW_DIR=flow

PART_ENV = $(COMMON_ENV) NUM_THREADS=$(PART_THREADS) DESIGN=wfs_part LEVEL_DIR=$(PART) SDC=constraints/wfs_part.sdc \
           RTL_FILES="$(PART_RTL)" BLACKBOXES="" KEEP_MODULES="" MAX_SIGNAL_LAYER=M6 \
           MACRO_LIBS="$(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
           MACRO_LEFS="$(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)"

TOP_ENV = $(COMMON_ENV) NUM_THREADS=$(TOP_THREADS) DESIGN=wfs_top LEVEL_DIR=$(TOP) SDC=constraints/wfs_top.sdc \
          RTL_FILES="$(TOP_RTL)" BLACKBOXES=wfs_part KEEP_MODULES="wfs_field_group wfs_merge_half wfs_column_select" MAX_SIGNAL_LAYER=M7 \
          MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART)/wfs_part_slow.lib" \
          MACRO_LIBS_TT="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART)/wfs_part_typical.lib" \
          MACRO_LIBS_FF="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART)/wfs_part_fast.lib" \
          MACRO_LEFS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART)/wfs_part.lef"

# The top's stages also follow the partition's views, and its layout holds
# the partition's own.
PART_ENV_DEPS :=
TOP_ENV_DEPS   = $(PART_VIEWS)
PART_BLOCK_GDS :=
TOP_BLOCK_GDS  := $(PART)/final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(PART)/synth.stamp: FORCE $(PART_RTL)
	$(call stamp,$(PART_RTL) constraints/wfs_part.sdc $(TOOL_FILES),$(PART_ENV) $(TOOL_VERSION))

$(PART)/synth.v: $(PART)/synth.stamp
	$(PART_ENV) $(SYNTHESIZE) 2>&1 | tee $(PART)/logs/synth.log
	$(PYTHON) flow/vt_mix.py $@ | tee $(PART)/vt_mix.rpt

$(TOP)/synth.stamp: FORCE $(TOP_RTL) $(PART)/wfs_part_slow.lib $(PART)/wfs_part.lef
	$(call stamp,$(TOP_RTL) constraints/wfs_top.sdc $(PART)/wfs_part_slow.lib $(PART)/wfs_part.lef $(TOOL_FILES),$(TOP_ENV) $(TOOL_VERSION))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(TOP_ENV) $(SYNTHESIZE) 2>&1 | tee $(TOP)/logs/synth.log
	$(PYTHON) flow/vt_mix.py $@ | tee $(TOP)/vt_mix.rpt

# ----------------------------------------------------------------------------
# Floorplan plans
# ----------------------------------------------------------------------------
$(PART)/plan.stamp: FORCE $(PART)/synth.v
	$(call stamp,$(PART)/synth.v flow/floorplan.py,$(PLATFORM_DIR))

$(PART)/plan.tcl: $(PART)/plan.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/floorplan.py part $(PART)/synth.v $@

$(TOP)/plan.stamp: FORCE $(TOP)/synth.v $(PART)/wfs_part.lef
	$(call stamp,$(TOP)/synth.v $(PART)/wfs_part.lef flow/floorplan.py,$(PLATFORM_DIR))

$(TOP)/plan.tcl: $(TOP)/plan.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/floorplan.py top $(TOP)/synth.v $(PART)/wfs_part.lef $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) level folder, $(2) level settings, $(3) stage script, $(4) result, $(5) inputs
define stage
$(1)/$(4).stamp: FORCE $(5) $$($(2)_DEPS)
	$$(call stamp,$(5) $$($(2)_DEPS) flow/$(3).tcl $$(FLOW_FILES) constraints/$(notdir $(1)).sdc,$$($(2)))

$(1)/$(4).odb: $(1)/$(4).stamp
	$$($(2)) $$(LAYOUT) flow/$(3).tcl 2>&1 | tee $(1)/logs/$(3).log
endef

define level_stages
$(call stage,$(1),$(2),floorplan,1_floorplan,$(1)/synth.v $(1)/plan.tcl)
$(call stage,$(1),$(2),macros,2_macros,$(1)/1_floorplan.odb $(1)/plan.tcl)
$(call stage,$(1),$(2),pins,3_pins,$(1)/2_macros.odb $(1)/plan.tcl)
$(call stage,$(1),$(2),scan,4_scan,$(1)/3_pins.odb)
$(call stage,$(1),$(2),taps,5_taps,$(1)/4_scan.odb)
$(call stage,$(1),$(2),power,6_power,$(1)/5_taps.odb)
$(call stage,$(1),$(2),global_place,7_global,$(1)/6_power.odb)
$(call stage,$(1),$(2),stitch,8_stitch,$(1)/7_global.odb)
$(call stage,$(1),$(2),repair,9_repair,$(1)/8_stitch.odb)
$(call stage,$(1),$(2),detail_place,place,$(1)/9_repair.odb)
$(call stage,$(1),$(2),clock_tree,10_cts,$(1)/place.odb)
$(call stage,$(1),$(2),global_route,11_groute,$(1)/10_cts.odb $(1)/clock_cts.rpt)
$(call stage,$(1),$(2),detail_route,12_route,$(1)/11_groute.odb)
$(if $(filter TOP_ENV,$(2)),$(call stage,$(1),$(2),vt_recover,12_vt,$(1)/12_route.odb))
$(call stage,$(1),$(2),eco,13_eco,$(1)/$(if $(filter TOP_ENV,$(2)),12_vt,12_route).odb)
$(call stage,$(1),$(2),final,final,$(1)/13_eco.odb)

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb
	@test -f $$@

# Clock tree figures, which stop the flow where slew or skew miss
$(1)/clock_cts.rpt: $(1)/10_cts.odb flow/clock_report.tcl $$(FLOW_FILES)
	$$($(2)) CLOCK_STAGE=10_cts $$(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(1)/logs/clock_cts.log

$(1)/clock_final.rpt: $(1)/final.odb $(1)/final.spef flow/clock_report.tcl $$(FLOW_FILES)
	$$($(2)) CLOCK_STAGE=final $$(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(1)/logs/clock_final.log

$(1)/final.gds: $(1)/final.def flow/stream.py $$($(2)_DEPS) $$($(2:_ENV=)_BLOCK_GDS)
	$$($(2)) $$(LAYOUT_PYTHON) flow/stream.py $(1)/final.def $$@ $$($(2:_ENV=)_BLOCK_GDS) 2>&1 | tee $(1)/logs/stream.log
endef

$(eval $(call level_stages,$(PART),PART_ENV))
$(eval $(call level_stages,$(TOP),TOP_ENV))

# ----------------------------------------------------------------------------
# Timing views and abstracts
# ----------------------------------------------------------------------------
# One run for each corner, since a run with several corners gives every view
# the slow corner's clock-to-output times. The partition's views serve the
# top, and both levels' views are handed off.
TOP_VIEWS := $(TOP)/wfs_top.lef $(foreach role,slow typical fast,$(TOP)/wfs_top_$(role).lib)

define level_views
$(1)/views.stamp: FORCE $(1)/final.odb $(1)/final.spef
	$$(call stamp,$(1)/final.odb $(1)/final.spef flow/views.tcl $$(FLOW_FILES) constraints/$(notdir $(1)).sdc,$$($(2)))

$$($(3)) &: $(1)/views.stamp
	$$($(2)) CORNER=SS $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_slow.log
	$$($(2)) CORNER=TT $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_typical.log
	$$($(2)) CORNER=FF $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_fast.log
endef

$(eval $(call level_views,$(PART),PART_ENV,PART_VIEWS))
$(eval $(call level_views,$(TOP),TOP_ENV,TOP_VIEWS))

# ----------------------------------------------------------------------------
# Supply bumps of the top
# ----------------------------------------------------------------------------
# Sign-off feeds the top's grid at its bumps, which land on its M9 straps, so
# their list follows the grid.
signoff/wfs_top.bumps.toml: $(TOP)/6_power.def flow/bumps.py
	$(PYTHON) flow/bumps.py $< $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(PART)/place.png: $(PART)/place.odb flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/picture.py $(PART) $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

$(PART)/final.png: $(PART)/final.gds flow/routed_picture.py
	$(LAYOUT_PYTHON) flow/routed_picture.py $< $@ M6 700

$(TOP)/final.png: $(TOP)/final.gds flow/routed_picture.py
	$(LAYOUT_PYTHON) flow/routed_picture.py $< $@ M7 1400

# Global-route overflow over the placed cells, as the router reports it at
# the end of its stage
$(PART)/congestion.png: $(PART)/11_groute.odb flow/congestion_picture.py flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/congestion_picture.py $(PART)/11_groute.def $(PART)/congestion.rpt $@ \
	    $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) | tee $(PART)/congestion_summary.rpt

$(TOP)/congestion.png: $(TOP)/11_groute.odb flow/congestion_picture.py flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/congestion_picture.py $(TOP)/11_groute.def $(TOP)/congestion.rpt $@ \
	    $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART)/wfs_part.lef | tee $(TOP)/congestion_summary.rpt

# Nets across the middle of the field, by the kind of their driver
$(TOP)/crossings.rpt: $(TOP)/11_groute.odb flow/field_crossings.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/field_crossings.py $(TOP)/11_groute.def --lef $(PART)/wfs_part.lef > $@

$(TOP)/place.png: $(TOP)/place.odb flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/picture.py $(TOP) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART)/wfs_part.lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: part-synth part-floorplan part-global part-place part-cts part-route part-final part-views
.PHONY: top-synth top-floorplan top-global top-place top-cts top-route top-final top-views place clean FORCE

part-synth:     $(PART)/synth.v
part-floorplan: $(PART)/6_power.odb
part-global:    $(PART)/7_global.odb
part-place:     $(PART)/place.odb $(PART)/place.png
part-cts:       $(PART)/10_cts.odb $(PART)/clock_cts.rpt
part-route:     $(PART)/12_route.odb $(PART)/congestion.png
part-final:     $(PART)/final.odb $(PART)/final.gds $(PART)/final.png $(PART)/congestion.png $(PART)/clock_final.rpt $(PART_VIEWS)
part-views:     $(PART_VIEWS)
top-views:      $(TOP_VIEWS)
top-synth:      $(TOP)/synth.v
top-floorplan:  $(TOP)/6_power.odb
top-global:     $(TOP)/7_global.odb
top-place:      $(TOP)/place.odb $(TOP)/place.png
top-cts:        $(TOP)/10_cts.odb $(TOP)/clock_cts.rpt
top-route:      $(TOP)/12_route.odb $(TOP)/congestion.png $(TOP)/crossings.rpt
top-final:      $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png $(TOP)/congestion.png $(TOP)/crossings.rpt $(TOP)/clock_final.rpt signoff/wfs_top.bumps.toml
place:          part-place top-place

clean:
	rm -rf $(PART) $(TOP)

FORCE:

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
include mk/verify.mk
include mk/netlist.mk
include mk/flat.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_bench.mk
include mk/spare.mk
include mk/eco_dropped.mk
include mk/merge_bench.mk
include mk/eco_status.mk
include mk/status_bench.mk

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each bad case runs a check on a damaged copy or an earlier release, where
# the check must fail with its own message. The messages stay in the bad
# case's log, its commands are not echoed, and it prints one line: PASS when
# the check failed as required. A bad case that goes wrong prints FAIL or
# stops with make's error, like any other target.
BAD_CASES := virus-bad targets-bad vt-slack-bad targets-spare-bad \
             scan-part-bad scan-spare-bad fourstate-bad mbist-netlist-bad virus-final-bad \
             flat-timing-bad flat-ir-bad handoff-bad eco-model-bad eco-bench-old eco-bench-bad \
             spare-protect-bad spare-check-bad spare-nets-bad release-unchanged-bad spare-merged-bad \
             fix-plan-bad fix-nets-bad fix-check-bad merge-sat-old merge-sat-mut \
             status-plan-bad status-nets-bad status-bench-old status-bench-mut $(EQUIV_BAD_CASES)
.SILENT: $(BAD_CASES)

.PHONY: ci

# The test command of the project: model, unit benches, the bench and its
# mutants under sign-off, the partition's flow through global placement with
# its equivalence check, the early sign-off of both placed levels, the top's
# equivalence check with its mutant, the floorplan and scan targets, and for
# the phase ECO the patched model's self-test and its end check on a damaged
# case, and the patched bench under its own configuration, against release
# 1.1's RTL and against a header fault, the locks of the spared levels' and
# the fixed top's configurations, whose layouts CI does not build, and for
# the dropped-count fix the patched model's self-test and the merge's bench
# with its failing run on release 1.3's merge.
ci: model unit bench-top bench-part virus virus-bad mutants-top part-global part-equiv early-part early-top top-equiv top-equiv-bad targets-part targets-bad eco-model-test eco-model-bad bench-eco eco-bench-old eco-bench-bad lock-spare lock-dropped lock-status dropped-model-test merge-sat merge-sat-old status-bench status-bench-old status-bench-mut
