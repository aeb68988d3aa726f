# ============================================================================
# eco_dropped.mk : dropped-count fix in metal on release 1.3's top
# ============================================================================

# Release 1.4's sources hold the phase patch and the dropped-count patch in
# a tree of their own, so that release 1.2's tree, which release 1.3 signs
# off against, stays as it is.
DROPPED_PATCH := eco/dropped.patch
DROPPED_TREE  := build/eco_dropped/tree
DROPPED_RTL    = $(DROPPED_TREE)/rtl/wfs_pkg.sv $(filter-out $(DROPPED_TREE)/rtl/wfs_pkg.sv,$(wildcard $(DROPPED_TREE)/rtl/*.sv))
FIX           := build/wfs_top_eco_dropped

# The fix's stages run with the spared top's settings, on the patched RTL,
# in a folder of their own.
FIX_ENV = $(TOP_SPARE_ENV) LEVEL_DIR=$(FIX) RTL_FILES="$(DROPPED_RTL)"

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
build/eco_dropped/tree.stamp: FORCE
	$(call stamp,$(DROPPED_PATCH) $(ECO_SOURCES),dropped tree)

build/eco_dropped/design.json: build/eco_dropped/tree.stamp
	$(PYTHON) scripts/eco_tree.py $(ECO_PATCH) $(DROPPED_PATCH) $(DROPPED_TREE)

.PHONY: dropped-tree dropped-model-test
dropped-tree: build/eco_dropped/design.json

dropped-model-test: build/eco_dropped/design.json
	$(PYTHON) $(DROPPED_TREE)/tests/model/test_model.py

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Sign-off proves the fixed layout equal to this netlist, register by
# register. The fix itself is drawn by hand on the routed netlist.
$(FIX)/synth.stamp: FORCE build/eco_dropped/design.json $(PART_SPARE_VIEWS)
	$(call stamp,build/eco_dropped/design.json $(DROPPED_RTL) constraints/wfs_top.sdc $(PART_SPARE)/wfs_part_slow.lib $(PART_SPARE)/wfs_part.lef $(TOOL_FILES),$(FIX_ENV) $(TOOL_VERSION))

$(FIX)/synth.v: $(FIX)/synth.stamp
	$(FIX_ENV) $(SYNTHESIZE) 2>&1 | tee $(FIX)/logs/synth.log
	$(PYTHON) flow/vt_mix.py $@ | tee $(FIX)/vt_mix.rpt

.PHONY: fix-synth
fix-synth: $(FIX)/synth.v

# ----------------------------------------------------------------------------
# Fix on the routed spared top
# ----------------------------------------------------------------------------
# The plan names the cut by the routed netlist's own names, takes the spare
# nearest the pins that it joins, and compares the count's next state before
# and after the edit over every count and every other input of its cone.
FIX_PLAN    = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/fix_plan.py
FIX_REACH  := $(SPARE_LIMIT_TOP)

$(FIX)/start.odb: $(TOP_SPARE)/final.odb
	mkdir -p $(@D)/logs
	cp $< $@

$(FIX)/fix_plan.tcl: eco/dropped_fix.json flow/fix_plan.py flow/eco_patch.py $(TOP_SPARE)/final.v $(TOP_SPARE)/final.def
	mkdir -p $(@D)
	$(FIX_PLAN) eco/dropped_fix.json $(TOP_SPARE)/final.v $(TOP_SPARE)/final.def \
	    --reach $(FIX_REACH) --plan $@ --report $(FIX)/fix_plan.rpt --taken $(FIX)/spares_taken.csv

$(FIX)/13_fix.stamp: FORCE $(FIX)/start.odb $(FIX)/fix_plan.tcl $(PART_SPARE_VIEWS)
	$(call stamp,$(FIX)/start.odb $(FIX)/fix_plan.tcl $(PART_SPARE_VIEWS) flow/metal_fix.tcl flow/route_only.tcl flow/cell_figures.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(FIX_ENV))

$(FIX)/13_fix.odb: $(FIX)/13_fix.stamp
	$(FIX_ENV) $(LAYOUT) flow/metal_fix.tcl 2>&1 | tee $(FIX)/logs/metal_fix.log

$(FIX)/final.stamp: FORCE $(FIX)/13_fix.odb $(PART_SPARE_VIEWS)
	$(call stamp,$(FIX)/13_fix.odb $(PART_SPARE_VIEWS) flow/final.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(FIX_ENV))

$(FIX)/final.odb: $(FIX)/final.stamp
	$(FIX_ENV) FINAL_INPUT=13_fix $(LAYOUT) flow/final.tcl 2>&1 | tee $(FIX)/logs/final.log

$(FIX)/final.def $(FIX)/final.v $(FIX)/final.spef: $(FIX)/final.odb
	@test -f $@

$(FIX)/final.gds: $(FIX)/final.def flow/stream.py $(PART_SPARE_VIEWS) $(PART_SPARE)/final.gds
	$(FIX_ENV) $(LAYOUT_PYTHON) flow/stream.py $(FIX)/final.def $@ $(PART_SPARE)/final.gds 2>&1 | tee $(FIX)/logs/stream.log

$(FIX)/clock_final.rpt: $(FIX)/final.odb $(FIX)/final.spef flow/clock_report.tcl $(FLOW_FILES)
	$(FIX_ENV) CLOCK_STAGE=final $(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(FIX)/logs/clock_final.log

$(FIX)/final.png: $(FIX)/final.gds flow/routed_picture.py
	$(LAYOUT_PYTHON) flow/routed_picture.py $< $@ M7 1400

FIX_VIEWS := $(FIX)/wfs_top.lef $(foreach role,slow typical fast,$(FIX)/wfs_top_$(role).lib)

$(FIX)/views.stamp: FORCE $(FIX)/final.odb $(FIX)/final.spef
	$(call stamp,$(FIX)/final.odb $(FIX)/final.spef flow/views.tcl $(FLOW_FILES) constraints/wfs_top.sdc,$(FIX_ENV))

$(FIX_VIEWS) &: $(FIX)/views.stamp
	$(FIX_ENV) CORNER=SS $(LAYOUT) flow/views.tcl 2>&1 | tee $(FIX)/logs/views_slow.log
	$(FIX_ENV) CORNER=TT $(LAYOUT) flow/views.tcl 2>&1 | tee $(FIX)/logs/views_typical.log
	$(FIX_ENV) CORNER=FF $(LAYOUT) flow/views.tcl 2>&1 | tee $(FIX)/logs/views_fast.log

$(eval $(call worst_paths,$(FIX),FIX_ENV))

# The fix's cells and wires close up: taken spare red, count registers
# orange, spare groups green, memories tan, wires by layer
$(FIX)/fix.png: $(FIX)/final.def $(FIX)/fix_plan.tcl flow/fix_picture.py flow/eco_picture.py flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/fix_picture.py $< $(FIX)/fix.rpt $(FIX)/spares_taken.csv $@ \
	    --registers 'u_merge\.dropped\[\d\]\$$_SDFFE_PP0P_' \
	    --lef $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef

.PHONY: fix-plan fix-final fix-views fix-picture top-dropped-final top-dropped-views
fix-picture: $(FIX)/fix.png
fix-plan:  $(FIX)/fix_plan.tcl
fix-final: $(FIX)/final.odb $(FIX)/final.gds $(FIX)/clock_final.rpt
fix-views: $(FIX_VIEWS)
top-dropped-final: fix-final
top-dropped-views: fix-views

# ----------------------------------------------------------------------------
# Checks of the plan and the stage
# ----------------------------------------------------------------------------
# The plan's next-state comparison must fail on a cut that leaves out the
# count's top bit, which would hold the count at 127.
.PHONY: fix-plan-bad fix-nets fix-nets-bad fix-timing fix-paths fix-clock

fix-plan-bad: $(TOP_SPARE)/final.v $(TOP_SPARE)/final.def flow/fix_plan.py flow/eco_patch.py
	mkdir -p $(FIX)/plan_bad
	sed 's/"B2": "top_bit_clear"/"B2": "low_bits_clear"/' eco/dropped_fix.json > $(FIX)/plan_bad/fix.json
	! cmp -s eco/dropped_fix.json $(FIX)/plan_bad/fix.json
	! $(FIX_PLAN) $(FIX)/plan_bad/fix.json $(TOP_SPARE)/final.v $(TOP_SPARE)/final.def \
	    --reach $(FIX_REACH) --plan $(FIX)/plan_bad/plan.tcl --report $(FIX)/plan_bad/plan.rpt \
	    --taken $(FIX)/plan_bad/taken.csv > $(FIX)/plan_bad/plan.log
	grep -q '^FAIL  count 127, increment: next state 127 after the fix, 128 expected' $(FIX)/plan_bad/plan.log
	echo "fix-plan-bad: PASS  the plan check rejected the cut without the top bit"

# Every released net other than those that the stage routed again keeps its
# pins and wiring, and a copy with one more segment on a clock leaf fails.
fix-nets: $(FIX)/final.def $(TOP_SPARE)/final.def flow/spare_nets.py
	$(PYTHON) flow/spare_nets.py $(TOP_SPARE)/final.def $(FIX)/final.def $(FIX)/fix.rpt | tee $(FIX)/fix_nets.rpt

fix-nets-bad: $(FIX)/final.def $(TOP_SPARE)/final.def flow/spare_nets.py
	sed -E '/^ *- clknet_leaf_8__09761_ /,/; *$$/ s/\+ ROUTED /+ ROUTED M2 ( 0 0 ) ( 54 * ) NEW /' $(FIX)/final.def > $(FIX)/fix_nets_bad.def
	! cmp -s $(FIX)/final.def $(FIX)/fix_nets_bad.def
	! $(PYTHON) flow/spare_nets.py $(TOP_SPARE)/final.def $(FIX)/fix_nets_bad.def $(FIX)/fix.rpt > $(FIX)/fix_nets_bad.log
	grep -q '^  other nets changed  *1 clknet_leaf_8__09761_$$' $(FIX)/fix_nets_bad.log
	grep -q '^FAIL  released wiring changed' $(FIX)/fix_nets_bad.log
	echo "fix-nets-bad: PASS  the wiring check rejected the copy with one more segment on clknet_leaf_8__09761_"

# Slack through the taken spares and overall, setup at SS and hold at FF,
# each corner in a run of its own, for the fixed top and for release 1.3's.
# Every path through a taken spare must meet, and no mode's worst slack may
# fall by more than 0.5 ps against release 1.3's.
# $(1) level folder, $(2) settings, $(3) list of taken spares or nothing
define fix_timing
$(1)/fix_timing.rpt: $(1)/final.odb $(1)/final.spef flow/fix_timing.tcl $(3)
	$$($(2)) CORNER=SS FIX_TAKEN=$(3) FIX_TIMING=$(1)/fix_timing_ss.rpt \
	    $$(LAYOUT) flow/fix_timing.tcl > $(1)/logs/fix_timing_ss.log 2>&1
	$$($(2)) CORNER=FF FIX_TAKEN=$(3) FIX_TIMING=$(1)/fix_timing_ff.rpt \
	    $$(LAYOUT) flow/fix_timing.tcl > $(1)/logs/fix_timing_ff.log 2>&1
	cat $(1)/fix_timing_ss.rpt $(1)/fix_timing_ff.rpt > $$@
endef

$(eval $(call fix_timing,$(FIX),FIX_ENV,$(FIX)/spares_taken.csv))
$(eval $(call fix_timing,$(TOP_SPARE),TOP_SPARE_ENV,))

fix-timing: $(FIX)/fix_timing.rpt $(TOP_SPARE)/fix_timing.rpt
	cat $(FIX)/fix_timing.rpt
	awk 'FNR == NR { if ($$4 == "all") before[$$1 " " $$2 " " $$3] = $$5; next } \
	     $$4 ~ /^spare_/ && $$5 < 0 { print "FAIL  path through the fix misses:", $$0; bad = 1 } \
	     $$4 == "all" { key = $$1 " " $$2 " " $$3; \
	                    if (!(key in before)) { print "FAIL  no release 1.3 row for", key; bad = 1 } \
	                    else { printf "%-16s release 1.3 %8.1f ps, fixed %8.1f ps\n", key, before[key], $$5; \
	                           if ($$5 < before[key] - 0.5) { print "FAIL  worse than release 1.3:", key; bad = 1 } } } \
	     END { exit bad }' $(TOP_SPARE)/fix_timing.rpt $(FIX)/fix_timing.rpt | tee $(FIX)/fix_timing_check.rpt

# Ten worst setup and hold endpoints against release 1.3's
fix-paths: $(TOP_SPARE)/worst_paths.txt $(FIX)/worst_paths.txt flow/worst_paths.py
	$(PYTHON) flow/worst_paths.py $(TOP_SPARE)/worst_paths.txt $(FIX)/worst_paths.txt | tee $(FIX)/fix_paths.rpt

# The fix takes no flip-flop, so no clock leaf changes: the clock figures
# at every corner equal release 1.3's.
fix-clock: $(FIX)/clock_final.rpt $(TOP_SPARE)/clock_final.rpt
	diff $(TOP_SPARE)/clock_final.rpt $(FIX)/clock_final.rpt
	echo "fix-clock: the clock figures equal release 1.3's"

# ----------------------------------------------------------------------------
# Spare check of the fixed top
# ----------------------------------------------------------------------------
# The spares that the fix took are accepted by name, their groups no longer
# count as complete, and the distance is taken over the groups that remain.
# A copy in which an untaken cell of the taken group leaves its tie net for
# the fix's net must fail.
FIX_TAKEN    = $(FIX)/spares_taken.csv
FIX_BAD_CELL = $(shell sed -n '2s/^spare_\(g[0-9]*\)_.*/spare_\1_or2/p' $(FIX_TAKEN) 2>/dev/null)
FIX_BAD_TIE  = $(shell sed -n '2s/^spare_\(g[0-9]*\)_.*/spare_\1_lo/p' $(FIX_TAKEN) 2>/dev/null)

.PHONY: fix-check fix-check-bad

fix-check: $(FIX)/final.def $(FIX)/fix_plan.tcl $(TOP_SPARE)/spare_plan.tcl $(PART_SPARE)/wfs_part.lef
	$(SPARE_CHECK) $< --lef $(PART_SPARE)/wfs_part.lef --max-distance $(SPARE_LIMIT_TOP) --taken $(FIX_TAKEN) \
	    --min-groups $$(grep -c '^spare_group' $(TOP_SPARE)/spare_plan.tcl) \
	    --table $(FIX)/spare_cells.csv --json $(FIX)/spare_check.json | tee $(FIX)/spare_check.rpt
	$(SPARE_PIC) $< $(FIX)/spare.png --reach $(SPARE_LIMIT_TOP) --figures $(FIX)/spare_check.json --width 1400 \
	    --lef $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef

fix-check-bad: $(FIX)/final.def $(FIX)/fix_plan.tcl $(PART_SPARE)/wfs_part.lef
	test -n "$(FIX_BAD_CELL)"
	sed -E -e '/^ *- $(FIX_BAD_TIE) /,/; *$$/ s/\( $(FIX_BAD_CELL) A \) ?//' \
	    -e 's/^( *- fix_dropped_enable )/\1( $(FIX_BAD_CELL) A ) /' $< > $(FIX)/spare_bad.def
	! cmp -s $< $(FIX)/spare_bad.def
	! $(SPARE_CHECK) $(FIX)/spare_bad.def --lef $(PART_SPARE)/wfs_part.lef --max-distance $(SPARE_LIMIT_TOP) \
	    --taken $(FIX_TAKEN) > $(FIX)/spare_bad.log
	grep -q '^FAIL' $(FIX)/spare_bad.log
	grep -q 'or2.A on fix_dropped_enable, not $(FIX_BAD_TIE)' $(FIX)/spare_bad.log
	echo "fix-check-bad: PASS  the spare check rejected the copy in which the untaken $(FIX_BAD_CELL) leaves its tie net"
