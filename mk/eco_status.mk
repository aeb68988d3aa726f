# ============================================================================
# eco_status.mk : MBIST result and scan_en timing on release 1.4
# ============================================================================

# Release 1.5's sources add the status patch to release 1.4's, in a tree of
# their own. The patch holds both levels' constraints as well as the RTL.
STATUS_PATCH := eco/status.patch
STATUS_TREE  := build/eco_status/tree
STATUS_RTL    = $(STATUS_TREE)/rtl/wfs_pkg.sv $(filter-out $(STATUS_TREE)/rtl/wfs_pkg.sv,$(wildcard $(STATUS_TREE)/rtl/*.sv))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
build/eco_status/tree.stamp: FORCE
	$(call stamp,$(STATUS_PATCH) $(DROPPED_PATCH) $(ECO_SOURCES),status tree)

build/eco_status/design.json: build/eco_status/tree.stamp
	$(PYTHON) scripts/eco_tree.py $(ECO_PATCH) $(DROPPED_PATCH) $(STATUS_PATCH) $(STATUS_TREE)

.PHONY: status-tree
status-tree: build/eco_status/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Sign-off proves the changed layout equal to this netlist. The change
# itself is drawn by hand on release 1.4's routed netlist.
STATUS     := build/wfs_top_eco_status
STATUS_SDC := $(STATUS_TREE)/constraints/wfs_top.sdc
STATUS_ENV  = $(FIX_ENV) LEVEL_DIR=$(STATUS) RTL_FILES="$(STATUS_RTL)" SDC=$(STATUS_SDC)

$(STATUS)/synth.stamp: FORCE build/eco_status/design.json $(PART_SPARE_VIEWS)
	$(call stamp,build/eco_status/design.json $(STATUS_RTL) $(STATUS_SDC) $(PART_SPARE)/wfs_part_slow.lib $(PART_SPARE)/wfs_part.lef $(TOOL_FILES),$(STATUS_ENV) $(TOOL_VERSION))

$(STATUS)/synth.v: $(STATUS)/synth.stamp
	$(STATUS_ENV) $(SYNTHESIZE) 2>&1 | tee $(STATUS)/logs/synth.log
	$(PYTHON) flow/vt_mix.py $@ | tee $(STATUS)/vt_mix.rpt

.PHONY: status-synth
status-synth: $(STATUS)/synth.v

# ----------------------------------------------------------------------------
# Change on the routed top of release 1.4
# ----------------------------------------------------------------------------
# The plan names the edits by the routed netlist's own names and compares
# the result registers' next state before and after over every input of
# their cones. The stage rewires three pins, removes the synchroniser stages
# that lose their loads, fills their sites and routes the changed nets.
STATUS_PLAN = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/status_plan.py

$(STATUS)/start.odb: $(FIX)/final.odb
	mkdir -p $(@D)/logs
	cp $< $@

$(STATUS)/fix_plan.tcl: eco/status_fix.json flow/status_plan.py flow/fix_plan.py flow/eco_patch.py $(FIX)/final.v
	mkdir -p $(@D)
	$(STATUS_PLAN) eco/status_fix.json $(FIX)/final.v --plan $@ --report $(STATUS)/status_plan.rpt \
	    --cells $(STATUS)/status_cells.csv

$(STATUS)/13_fix.stamp: FORCE $(STATUS)/start.odb $(STATUS)/fix_plan.tcl $(PART_SPARE_VIEWS) build/eco_status/design.json
	$(call stamp,$(STATUS)/start.odb $(STATUS)/fix_plan.tcl $(PART_SPARE_VIEWS) flow/metal_fix.tcl flow/route_only.tcl flow/cell_figures.tcl $(FLOW_FILES) $(STATUS_SDC),$(STATUS_ENV))

$(STATUS)/13_fix.odb: $(STATUS)/13_fix.stamp
	$(STATUS_ENV) $(LAYOUT) flow/metal_fix.tcl 2>&1 | tee $(STATUS)/logs/metal_fix.log

$(STATUS)/final.stamp: FORCE $(STATUS)/13_fix.odb $(PART_SPARE_VIEWS)
	$(call stamp,$(STATUS)/13_fix.odb $(PART_SPARE_VIEWS) flow/final.tcl $(FLOW_FILES) $(STATUS_SDC),$(STATUS_ENV))

$(STATUS)/final.odb: $(STATUS)/final.stamp
	$(STATUS_ENV) FINAL_INPUT=13_fix $(LAYOUT) flow/final.tcl 2>&1 | tee $(STATUS)/logs/final.log

$(STATUS)/final.def $(STATUS)/final.v $(STATUS)/final.spef: $(STATUS)/final.odb
	@test -f $@

$(STATUS)/final.gds: $(STATUS)/final.def flow/stream.py $(PART_SPARE_VIEWS) $(PART_SPARE)/final.gds
	$(STATUS_ENV) $(LAYOUT_PYTHON) flow/stream.py $(STATUS)/final.def $@ $(PART_SPARE)/final.gds 2>&1 | tee $(STATUS)/logs/stream.log

$(STATUS)/clock_final.rpt: $(STATUS)/final.odb $(STATUS)/final.spef flow/clock_report.tcl $(FLOW_FILES)
	$(STATUS_ENV) CLOCK_STAGE=final $(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(STATUS)/logs/clock_final.log

STATUS_VIEWS := $(STATUS)/wfs_top.lef $(foreach role,slow typical fast,$(STATUS)/wfs_top_$(role).lib)

$(STATUS)/views.stamp: FORCE $(STATUS)/final.odb $(STATUS)/final.spef
	$(call stamp,$(STATUS)/final.odb $(STATUS)/final.spef flow/views.tcl $(FLOW_FILES) $(STATUS_SDC),$(STATUS_ENV))

$(STATUS_VIEWS) &: $(STATUS)/views.stamp
	$(STATUS_ENV) CORNER=SS $(LAYOUT) flow/views.tcl 2>&1 | tee $(STATUS)/logs/views_slow.log
	$(STATUS_ENV) CORNER=TT $(LAYOUT) flow/views.tcl 2>&1 | tee $(STATUS)/logs/views_typical.log
	$(STATUS_ENV) CORNER=FF $(LAYOUT) flow/views.tcl 2>&1 | tee $(STATUS)/logs/views_fast.log

$(eval $(call worst_paths,$(STATUS),STATUS_ENV))

.PHONY: status-plan status-final status-views status-picture top-status-final top-status-views part-status-final
status-plan:  $(STATUS)/fix_plan.tcl
status-final: $(STATUS)/final.odb $(STATUS)/final.gds $(STATUS)/clock_final.rpt
status-views: $(STATUS_VIEWS)
top-status-final: status-final
top-status-views: status-views
part-status-final: part-spare-final

# The change close up: rewired cells red, the MBIST result registers
# orange, spare groups green, memories tan, wires by layer
$(STATUS)/fix.png: $(STATUS)/final.def $(STATUS)/fix_plan.tcl flow/fix_picture.py flow/eco_picture.py flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/fix_picture.py $< $(STATUS)/fix.rpt $(STATUS)/status_cells.csv $@ \
	    --registers 'u_mbist\.mbist_fail(_map\[\d+\])?\$$_SDFFE_PP0P_' \
	    --lef $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef

status-picture: $(STATUS)/fix.png

# ----------------------------------------------------------------------------
# Checks of the plan and the stage
# ----------------------------------------------------------------------------
# The plan's comparison must fail when it is told of one reset gate alone,
# since the reset then still reaches the map through the other.
.PHONY: status-plan-bad status-nets status-nets-bad status-timing status-paths status-check

status-plan-bad: $(FIX)/final.v flow/status_plan.py flow/fix_plan.py flow/eco_patch.py
	mkdir -p $(STATUS)/plan_bad
	$(PYTHON) -c 'import json, sys; eco = json.load(open("eco/status_fix.json")); \
	    gates = eco["result"]["reset_gates"]; gates.pop(sorted(gates)[-1]); json.dump(eco, sys.stdout)' > $(STATUS)/plan_bad/fix.json
	! cmp -s eco/status_fix.json $(STATUS)/plan_bad/fix.json
	! $(STATUS_PLAN) $(STATUS)/plan_bad/fix.json $(FIX)/final.v --plan $(STATUS)/plan_bad/plan.tcl \
	    --report $(STATUS)/plan_bad/plan.rpt --cells $(STATUS)/plan_bad/cells.csv > $(STATUS)/plan_bad/plan.log
	grep -q '^FAIL  u_mbist.mbist_fail_map\[0\]$$_SDFFE_PP0P_: the reset does not clear it' $(STATUS)/plan_bad/plan.log
	echo "status-plan-bad: PASS  the plan check rejected the plan told of one reset gate alone"

# Every released net other than those that the stage routed again or removed
# keeps its pins and wiring, and a copy with one more segment on a clock
# leaf fails.
status-nets: $(STATUS)/final.def $(FIX)/final.def flow/spare_nets.py
	$(PYTHON) flow/spare_nets.py $(FIX)/final.def $(STATUS)/final.def $(STATUS)/fix.rpt | tee $(STATUS)/fix_nets.rpt

status-nets-bad: $(STATUS)/final.def $(FIX)/final.def flow/spare_nets.py
	sed -E '/^ *- clknet_leaf_8__09761_ /,/; *$$/ s/\+ ROUTED /+ ROUTED M2 ( 0 0 ) ( 54 * ) NEW /' $(STATUS)/final.def > $(STATUS)/fix_nets_bad.def
	! cmp -s $(STATUS)/final.def $(STATUS)/fix_nets_bad.def
	! $(PYTHON) flow/spare_nets.py $(FIX)/final.def $(STATUS)/fix_nets_bad.def $(STATUS)/fix.rpt > $(STATUS)/fix_nets_bad.log
	grep -q '^  other nets changed  *1 clknet_leaf_8__09761_$$' $(STATUS)/fix_nets_bad.log
	grep -q '^FAIL  released wiring changed' $(STATUS)/fix_nets_bad.log
	echo "status-nets-bad: PASS  the wiring check rejected the copy with one more segment on clknet_leaf_8__09761_"

# Slack through the rewired cells and overall, setup at SS and hold at FF,
# in the flow's timer with one corner a session. Every path through a
# rewired cell must meet, and the worst slack of func and mbist, whose
# constraints the patch leaves as they were, may not fall by more than 0.5 ps
# against release 1.4's. Shift, which now times scan_en, is listed beside
# release 1.4's.
$(eval $(call fix_timing,$(STATUS),STATUS_ENV,$(STATUS)/status_cells.csv))

status-timing: $(STATUS)/fix_timing.rpt $(FIX)/fix_timing.rpt
	cat $(STATUS)/fix_timing.rpt
	awk 'FNR == NR { if ($$4 == "all") before[$$1 " " $$2 " " $$3] = $$5; next } \
	     $$4 != "all" && $$5 < 0 { print "FAIL  path through the change misses:", $$0; bad = 1 } \
	     $$4 == "all" { key = $$1 " " $$2 " " $$3; \
	                    if (!(key in before)) { print "FAIL  no release 1.4 row for", key; bad = 1 } \
	                    else { printf "%-16s release 1.4 %8.1f ps, release 1.5 %8.1f ps\n", key, before[key], $$5; \
	                           if ($$3 != "shift" && $$5 < before[key] - 0.5) { print "FAIL  worse than release 1.4:", key; bad = 1 } } } \
	     END { exit bad }' $(FIX)/fix_timing.rpt $(STATUS)/fix_timing.rpt | tee $(STATUS)/fix_timing_check.rpt

# Ten worst setup and hold endpoints against release 1.4's
status-paths: $(FIX)/worst_paths.txt $(STATUS)/worst_paths.txt flow/worst_paths.py
	$(PYTHON) flow/worst_paths.py $(FIX)/worst_paths.txt $(STATUS)/worst_paths.txt | tee $(STATUS)/fix_paths.rpt

# Spare check of the changed top: the change takes no spare, so the groups
# and the distance are release 1.4's.
status-check: $(STATUS)/final.def $(FIX)/fix_plan.tcl $(TOP_SPARE)/spare_plan.tcl $(PART_SPARE)/wfs_part.lef
	$(SPARE_CHECK) $< --lef $(PART_SPARE)/wfs_part.lef --max-distance $(SPARE_LIMIT_TOP) --taken $(FIX_TAKEN) \
	    --min-groups $$(grep -c '^spare_group' $(TOP_SPARE)/spare_plan.tcl) \
	    --table $(STATUS)/spare_cells.csv --json $(STATUS)/spare_check.json | tee $(STATUS)/spare_check.rpt

# ----------------------------------------------------------------------------
# Partition views under the patched constraints
# ----------------------------------------------------------------------------
# The partition's layout is release 1.3's. Its views are written again from
# that layout in a folder of their own, so that the hand-off carries each
# mode's patched constraints. The Liberty views are of func alone, which the
# patch leaves as it was, so they and the abstract must equal release 1.3's
# byte for byte.
PART_STATUS       := build/wfs_part_status
PART_STATUS_VIEWS := $(PART_STATUS)/wfs_part.lef $(foreach role,slow typical fast,$(PART_STATUS)/wfs_part_$(role).lib)
STATUS_PART_ENV    = $(PART_SPARE_ENV) SDC=$(STATUS_TREE)/constraints/wfs_part.sdc

$(PART_STATUS)/final.odb $(PART_STATUS)/final.spef: $(PART_STATUS)/%: $(PART_SPARE)/%
	mkdir -p $(@D)/logs
	cp $< $@

$(PART_STATUS)/views.stamp: FORCE $(PART_STATUS)/final.odb $(PART_STATUS)/final.spef build/eco_status/design.json
	$(call stamp,$(PART_STATUS)/final.odb $(PART_STATUS)/final.spef flow/views.tcl $(FLOW_FILES) $(STATUS_TREE)/constraints/wfs_part.sdc,$(STATUS_PART_ENV) LEVEL_DIR=$(PART_STATUS))

$(PART_STATUS_VIEWS) &: $(PART_STATUS)/views.stamp
	$(STATUS_PART_ENV) LEVEL_DIR=$(PART_STATUS) CORNER=SS $(LAYOUT) flow/views.tcl 2>&1 | tee $(PART_STATUS)/logs/views_slow.log
	$(STATUS_PART_ENV) LEVEL_DIR=$(PART_STATUS) CORNER=TT $(LAYOUT) flow/views.tcl 2>&1 | tee $(PART_STATUS)/logs/views_typical.log
	$(STATUS_PART_ENV) LEVEL_DIR=$(PART_STATUS) CORNER=FF $(LAYOUT) flow/views.tcl 2>&1 | tee $(PART_STATUS)/logs/views_fast.log

.PHONY: part-status-views
part-status-views: $(PART_STATUS_VIEWS) $(PART_SPARE_VIEWS)
	for view in $(notdir $(PART_STATUS_VIEWS)); do cmp $(PART_SPARE)/$$view $(PART_STATUS)/$$view || exit 1; done
	! cmp -s $(PART_SPARE)/wfs_part_shift.sdc $(PART_STATUS)/wfs_part_shift.sdc
	grep -q 'set_input_delay.*scan_en' $(PART_STATUS)/wfs_part_shift.sdc
	! grep -q 'set_case_analysis.*scan_en' $(PART_STATUS)/wfs_part_shift.sdc
	echo "part-status-views: the abstract and the Liberty views equal release 1.3's, and the shift constraints time scan_en"

# ----------------------------------------------------------------------------
# scan_en in shift
# ----------------------------------------------------------------------------
# Both levels' paths from scan_en, setup at SS and hold at FF, each corner in
# a run of its own, under the patched constraints.

# $(1) level folder, $(2) settings
define scan_en_timing
$(1)/scan_en_timing.rpt: $(1)/final.odb $(1)/final.spef flow/scan_en_timing.tcl build/eco_status/design.json
	$$($(2)) CORNER=SS SCAN_EN_TIMING=$(1)/scan_en_ss.rpt $$(LAYOUT) flow/scan_en_timing.tcl > $(1)/logs/scan_en_ss.log 2>&1
	$$($(2)) CORNER=FF SCAN_EN_TIMING=$(1)/scan_en_ff.rpt $$(LAYOUT) flow/scan_en_timing.tcl > $(1)/logs/scan_en_ff.log 2>&1
	cat $(1)/scan_en_ss.rpt $(1)/scan_en_ff.rpt > $$@
endef

$(eval $(call scan_en_timing,$(PART_SPARE),STATUS_PART_ENV))
$(eval $(call scan_en_timing,$(STATUS),STATUS_ENV))

.PHONY: scan-en-timing
scan-en-timing: $(PART_SPARE)/scan_en_timing.rpt $(STATUS)/scan_en_timing.rpt
	cat $^
	! awk '$$5 < 0' $^ | grep .
