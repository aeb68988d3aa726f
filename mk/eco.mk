# ============================================================================
# eco.mk : beat-header phase ECO on release 1.1's routed top
# ============================================================================

ECO_PATCH := eco/phase.patch
ECO_RTL    = $(ECO_TREE)/rtl/wfs_pkg.sv $(filter-out $(ECO_TREE)/rtl/wfs_pkg.sv,$(wildcard $(ECO_TREE)/rtl/*.sv))

# The ECO's stages run with the top's settings, on the patched RTL, in a
# folder of their own.
ECO_ENV = $(TOP_ENV) LEVEL_DIR=$(ECO) RTL_FILES="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
ECO_SOURCES = $(ECO_PATCH) scripts/eco_tree.py design.json $(sort $(wildcard rtl/*.sv constraints/*.sdc model/*.py tb/*.sv tb/models/*.v tests/model/*.py)) \
              $(sort $(shell find tests/cases -type f))

build/eco/tree.stamp: FORCE
	$(call stamp,$(ECO_SOURCES),eco tree)

build/eco/design.json: build/eco/tree.stamp
	$(PYTHON) scripts/eco_tree.py $(ECO_PATCH) $(ECO_TREE)

.PHONY: eco-tree
eco-tree: build/eco/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The ECO's new and changed cells come from this netlist, and sign-off
# proves the ECO'd layout equal to it.
$(ECO)/synth.stamp: FORCE build/eco/design.json $(TOP)/synth.v
	$(call stamp,build/eco/design.json $(ECO_RTL) constraints/wfs_top.sdc $(PART)/wfs_part_slow.lib $(PART)/wfs_part.lef $(TOOL_FILES),$(ECO_ENV) $(TOOL_VERSION))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(ECO_ENV) $(SYNTHESIZE) 2>&1 | tee $(ECO)/logs/synth.log
	$(PYTHON) flow/vt_mix.py $@ | tee $(ECO)/vt_mix.rpt

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------
# The start is release 1.1's routed top as make rebuilds it from the frozen
# tree. The patch holds the cells that the change adds, found by comparing
# the two synthesized netlists.
ECO_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART)/wfs_part.lef

$(ECO)/start.odb: $(TOP)/final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO)/eco_patch.tcl: $(TOP)/synth.v $(ECO)/synth.v flow/eco_patch.py $(PART)/wfs_part.lef
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/eco_patch.py $(TOP)/synth.v $(ECO)/synth.v $@ \
	    --lef $(ECO_LEFS) --report $(ECO)/eco_patch.rpt

$(ECO)/13_eco.stamp: FORCE $(ECO)/start.odb $(ECO)/eco_patch.tcl $(TOP_ENV_DEPS)
	$(call stamp,$(ECO)/start.odb $(ECO)/eco_patch.tcl $(TOP_ENV_DEPS) flow/eco_phase.tcl flow/sweep.tcl flow/cell_figures.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(ECO_ENV))

$(ECO)/13_eco.odb: $(ECO)/13_eco.stamp
	$(ECO_ENV) $(LAYOUT) flow/eco_phase.tcl 2>&1 | tee $(ECO)/logs/eco_phase.log

$(ECO)/final.stamp: FORCE $(ECO)/13_eco.odb $(TOP_ENV_DEPS)
	$(call stamp,$(ECO)/13_eco.odb $(TOP_ENV_DEPS) flow/final.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(ECO_ENV))

$(ECO)/final.odb: $(ECO)/final.stamp
	$(ECO_ENV) $(LAYOUT) flow/final.tcl 2>&1 | tee $(ECO)/logs/final.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb
	@test -f $@

$(ECO)/final.gds: $(ECO)/final.def flow/stream.py $(TOP_ENV_DEPS) $(TOP_BLOCK_GDS)
	$(ECO_ENV) $(LAYOUT_PYTHON) flow/stream.py $(ECO)/final.def $@ $(TOP_BLOCK_GDS) 2>&1 | tee $(ECO)/logs/stream.log

$(ECO)/final.png: $(ECO)/final.gds flow/routed_picture.py
	$(LAYOUT_PYTHON) flow/routed_picture.py $< $@ M7 1400

$(ECO)/clock_final.rpt: $(ECO)/final.odb $(ECO)/final.spef flow/clock_report.tcl $(FLOW_FILES)
	$(ECO_ENV) CLOCK_STAGE=final $(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(ECO)/logs/clock_final.log

# The cells that the ECO added (red) and removed (blue) over the routed top
$(ECO)/eco.png: $(TOP)/final.def $(ECO)/final.def flow/eco_picture.py flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/eco_picture.py $(TOP)/final.def $(ECO)/final.def $@ $(ECO_LEFS)

.PHONY: eco-final
eco-final: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.png $(ECO)/eco.png $(ECO)/clock_final.rpt

# Timing views of the ECO'd top, one corner a run, for the hand-off
ECO_VIEWS := $(ECO)/wfs_top.lef $(foreach role,slow typical fast,$(ECO)/wfs_top_$(role).lib)

$(ECO)/views.stamp: FORCE $(ECO)/final.odb $(ECO)/final.spef
	$(call stamp,$(ECO)/final.odb $(ECO)/final.spef flow/views.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(ECO_ENV))

$(ECO_VIEWS) &: $(ECO)/views.stamp
	$(ECO_ENV) CORNER=SS $(LAYOUT) flow/views.tcl 2>&1 | tee $(ECO)/logs/views_slow.log
	$(ECO_ENV) CORNER=TT $(LAYOUT) flow/views.tcl 2>&1 | tee $(ECO)/logs/views_typical.log
	$(ECO_ENV) CORNER=FF $(LAYOUT) flow/views.tcl 2>&1 | tee $(ECO)/logs/views_fast.log

.PHONY: eco-views
eco-views: $(ECO_VIEWS)
