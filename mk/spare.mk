# ============================================================================
# spare.mk : spare-cell groups on release 1.2's routed levels
# ============================================================================

# Each spared level has a folder of its own, so that release 1.2's folders
# and stamps stay as they are. The spared top reads the spared partition's
# views and layout.
PART_SPARE := build/wfs_part_spare
TOP_SPARE  := build/wfs_top_spare

PART_SPARE_VIEWS := $(PART_SPARE)/wfs_part.lef $(foreach role,slow typical fast,$(PART_SPARE)/wfs_part_$(role).lib)
TOP_SPARE_VIEWS  := $(TOP_SPARE)/wfs_top.lef $(foreach role,slow typical fast,$(TOP_SPARE)/wfs_top_$(role).lib)

PART_SPARE_ENV = $(PART_ENV) LEVEL_DIR=$(PART_SPARE)
TOP_SPARE_ENV  = $(ECO_ENV) LEVEL_DIR=$(TOP_SPARE) \
    MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART_SPARE)/wfs_part_slow.lib" \
    MACRO_LIBS_TT="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART_SPARE)/wfs_part_typical.lib" \
    MACRO_LIBS_FF="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PART_SPARE)/wfs_part_fast.lib" \
    MACRO_LEFS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef"

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PART_SPARE_LEFS = $(KIT_LEFS) $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
TOP_SPARE_LEFS  = $(KIT_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef

# Grid pitch and reach of the groups, in um
SPARE_PITCH := 32
SPARE_REACH := 22

# ----------------------------------------------------------------------------
# Spared levels
# ----------------------------------------------------------------------------
# $(1) spared folder, $(2) released folder, $(3) settings, $(4) LEFs,
# $(5) settings' dependencies, $(6) block GDS, $(7) views
define spare_level
$(1)/start.odb: $(2)/final.odb
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(1)/spare_plan.tcl: $(2)/final.def flow/spare_plan.py scripts/check_targets.py $(5)
	mkdir -p $$(@D)
	$$(PYTHON) flow/spare_plan.py $(2)/final.def $$@ --lef $(4) \
	    --pitch $$(SPARE_PITCH) --reach $$(SPARE_REACH) --report $(1)/spare_plan.rpt

$(1)/13_spare.stamp: FORCE $(1)/start.odb $(1)/spare_plan.tcl $(5)
	$$(call stamp,$(1)/start.odb $(1)/spare_plan.tcl $(5) flow/spares.tcl flow/route_only.tcl flow/cell_figures.tcl $$(FLOW_FILES) constraints/$(subst _spare,,$(notdir $(1))).sdc,$$($(3)))

$(1)/13_spare.odb: $(1)/13_spare.stamp
	$$($(3)) $$(LAYOUT) flow/spares.tcl 2>&1 | tee $(1)/logs/spares.log

$(1)/final.stamp: FORCE $(1)/13_spare.odb $(5)
	$$(call stamp,$(1)/13_spare.odb $(5) flow/final.tcl $$(FLOW_FILES) constraints/$(subst _spare,,$(notdir $(1))).sdc,$$($(3)))

$(1)/final.odb: $(1)/final.stamp
	$$($(3)) FINAL_INPUT=13_spare $$(LAYOUT) flow/final.tcl 2>&1 | tee $(1)/logs/final.log

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb
	@test -f $$@

$(1)/final.gds: $(1)/final.def flow/stream.py $(5) $(6)
	$$($(3)) $$(LAYOUT_PYTHON) flow/stream.py $(1)/final.def $$@ $(6) 2>&1 | tee $(1)/logs/stream.log

$(1)/clock_final.rpt: $(1)/final.odb $(1)/final.spef flow/clock_report.tcl $$(FLOW_FILES)
	$$($(3)) CLOCK_STAGE=final $$(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(1)/logs/clock_final.log

$(1)/views.stamp: FORCE $(1)/final.odb $(1)/final.spef
	$$(call stamp,$(1)/final.odb $(1)/final.spef flow/views.tcl $$(FLOW_FILES) constraints/$(subst _spare,,$(notdir $(1))).sdc,$$($(3)))

$(7) &: $(1)/views.stamp
	$$($(3)) CORNER=SS $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_slow.log
	$$($(3)) CORNER=TT $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_typical.log
	$$($(3)) CORNER=FF $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_fast.log
endef

$(eval $(call spare_level,$(PART_SPARE),$(PART),PART_SPARE_ENV,$$(PART_SPARE_LEFS),,,$$(PART_SPARE_VIEWS)))
$(eval $(call spare_level,$(TOP_SPARE),$(ECO),TOP_SPARE_ENV,$$(TOP_SPARE_LEFS),$$(PART_SPARE_VIEWS),$(PART_SPARE)/final.gds,$$(TOP_SPARE_VIEWS)))

.PHONY: part-spare top-spare
part-spare: $(PART_SPARE)/final.odb $(PART_SPARE)/final.gds $(PART_SPARE)/clock_final.rpt $(PART_SPARE_VIEWS)
top-spare:  $(TOP_SPARE)/final.odb $(TOP_SPARE)/final.gds $(TOP_SPARE)/clock_final.rpt

# ----------------------------------------------------------------------------
# Protection of the spares
# ----------------------------------------------------------------------------
# The sweep of unloaded cells must keep a spare cell, and the same sweep
# without its guard must take it.
.PHONY: spare-protect spare-protect-bad

spare-protect: $(PART_SPARE)/final.odb flow/sweep.tcl flow/sweep_test.tcl
	LEVEL_DIR=$(PART_SPARE) FLOW_DIR=flow $(LAYOUT) flow/sweep_test.tcl 2>&1 | tee $(PART_SPARE)/sweep_test.log

spare-protect-bad: $(PART_SPARE)/final.odb flow/sweep.tcl flow/sweep_test.tcl
	mkdir -p $(PART_SPARE)/sweep_bad
	sed '/string match spare_\*/,/^        }$$/d' flow/sweep.tcl > $(PART_SPARE)/sweep_bad/sweep.tcl
	! cmp -s flow/sweep.tcl $(PART_SPARE)/sweep_bad/sweep.tcl
	! LEVEL_DIR=$(PART_SPARE) FLOW_DIR=$(PART_SPARE)/sweep_bad $(LAYOUT) flow/sweep_test.tcl > $(PART_SPARE)/sweep_bad/test.log 2>&1
	grep -q '^eco: removed INVx2_ASAP7_75t_R spare_g000_inv_a' $(PART_SPARE)/sweep_bad/test.log
	echo "spare-protect-bad: PASS  the sweep without its guard removed spare_g000_inv_a, as it must"

# ----------------------------------------------------------------------------
# Worst paths against release 1.2
# ----------------------------------------------------------------------------
# $(1) level folder, $(2) settings
define worst_paths
$(1)/worst_paths.txt: $(1)/final.odb $(1)/final.spef flow/worst_paths.tcl
	$$($(2)) WORST_PATHS=$$@ $$(LAYOUT) flow/worst_paths.tcl > $(1)/logs/worst_paths.log 2>&1
endef

$(eval $(call worst_paths,$(PART),PART_ENV))
$(eval $(call worst_paths,$(ECO),ECO_ENV))
$(eval $(call worst_paths,$(PART_SPARE),PART_SPARE_ENV))
$(eval $(call worst_paths,$(TOP_SPARE),TOP_SPARE_ENV))

.PHONY: spare-paths
spare-paths: $(PART)/worst_paths.txt $(PART_SPARE)/worst_paths.txt $(ECO)/worst_paths.txt $(TOP_SPARE)/worst_paths.txt flow/worst_paths.py
	$(PYTHON) flow/worst_paths.py $(PART)/worst_paths.txt $(PART_SPARE)/worst_paths.txt | tee build/spare_paths.rpt
	$(PYTHON) flow/worst_paths.py $(ECO)/worst_paths.txt $(TOP_SPARE)/worst_paths.txt | tee -a build/spare_paths.rpt

.PHONY: part-spare-final part-spare-views top-spare-final top-spare-views
part-spare-final: $(PART_SPARE)/final.odb $(PART_SPARE)/final.gds
part-spare-views: $(PART_SPARE_VIEWS)
top-spare-final:  $(TOP_SPARE)/final.odb $(TOP_SPARE)/final.gds
top-spare-views:  $(TOP_SPARE_VIEWS)

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# Every logic cell must lie within the level's limit of a complete group,
# and every planned group must stand in the routed layout. The top's rails
# carry the grid's M2 vias every 5.4 um, which leaves shorter fill runs
# there, so its limit is wider. The bad case takes the groups of the
# partition's middle out of a copy.
SPARE_LIMIT_PART := 25
SPARE_LIMIT_TOP  := 35
SPARE_BAD_BOX    := 15 30 70 65
SPARE_CHECK  = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/spare_check.py
SPARE_PIC    = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_PYTHON) flow/spare_picture.py

.PHONY: spare-check spare-check-part spare-check-top spare-check-bad

spare-check: spare-check-part spare-check-top

spare-check-part: $(PART_SPARE)/final.def $(PART_SPARE)/spare_plan.tcl
	$(SPARE_CHECK) $< --max-distance $(SPARE_LIMIT_PART) --min-groups $$(grep -c '^spare_group' $(PART_SPARE)/spare_plan.tcl) \
	    --table $(PART_SPARE)/spare_cells.csv --json $(PART_SPARE)/spare_check.json | tee $(PART_SPARE)/spare_check.rpt
	$(SPARE_PIC) $< $(PART_SPARE)/spare.png --reach $(SPARE_LIMIT_PART) --figures $(PART_SPARE)/spare_check.json --width 700 \
	    --lef $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

spare-check-top: $(TOP_SPARE)/final.def $(TOP_SPARE)/spare_plan.tcl $(PART_SPARE)/wfs_part.lef
	$(SPARE_CHECK) $< --lef $(PART_SPARE)/wfs_part.lef --max-distance $(SPARE_LIMIT_TOP) \
	    --min-groups $$(grep -c '^spare_group' $(TOP_SPARE)/spare_plan.tcl) \
	    --table $(TOP_SPARE)/spare_cells.csv --json $(TOP_SPARE)/spare_check.json | tee $(TOP_SPARE)/spare_check.rpt
	$(SPARE_PIC) $< $(TOP_SPARE)/spare.png --reach $(SPARE_LIMIT_TOP) --figures $(TOP_SPARE)/spare_check.json --width 1400 \
	    --lef $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PART_SPARE)/wfs_part.lef

spare-check-bad: $(PART_SPARE)/final.def
	$(SPARE_CHECK) $< --max-distance $(SPARE_LIMIT_PART) --drop-groups-in $(SPARE_BAD_BOX) --write-def $(PART_SPARE)/spare_bad.def \
	    > $(PART_SPARE)/spare_bad_copy.log
	! $(SPARE_CHECK) $(PART_SPARE)/spare_bad.def --max-distance $(SPARE_LIMIT_PART) --json $(PART_SPARE)/spare_bad.json \
	    > $(PART_SPARE)/spare_bad.log
	grep -q 'FAIL  distance .* limit $(SPARE_LIMIT_PART) um; [0-9]* cells beyond it' $(PART_SPARE)/spare_bad.log
	$(SPARE_PIC) $(PART_SPARE)/spare_bad.def $(PART_SPARE)/spare_bad.png --reach $(SPARE_LIMIT_PART) \
	    --figures $(PART_SPARE)/spare_bad.json --width 700 --lef $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
	echo "spare-check-bad: PASS  the spare check rejected the copy without the middle groups, as it must"

# ----------------------------------------------------------------------------
# Views of the spared partition against release 1.2's
# ----------------------------------------------------------------------------
.PHONY: spare-views

# Every difference goes to the report, and the largest within the slews
# that the top drives (the clock-pin bar, 60 ps) to the log.
spare-views: part-spare-views part-views scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py $(PART) $(PART_SPARE) > build/spare_views.rpt
	$(PYTHON) scripts/compare_views.py $(PART) $(PART_SPARE) --slew-max 60 --limit 3 | tee build/spare_views_60ps.rpt

# ----------------------------------------------------------------------------
# Released wiring
# ----------------------------------------------------------------------------
# Every released net other than the leaves that gained a spare flip-flop must
# keep its wiring, and a copy with one more segment on an ordinary net must
# fail.
.PHONY: spare-nets spare-nets-bad

spare-nets: check-levels flow/spare_nets.py
	$(PYTHON) flow/spare_nets.py $(PART)/final.def $(PART_SPARE)/final.def $(PART_SPARE)/spare.rpt | tee $(PART_SPARE)/spare_nets.rpt
	$(PYTHON) flow/spare_nets.py $(ECO)/final.def $(TOP_SPARE)/final.def $(TOP_SPARE)/spare.rpt | tee $(TOP_SPARE)/spare_nets.rpt

spare-nets-bad: check-levels flow/spare_nets.py
	sed -E '/^ *- _07762_ /,/; *$$/ s/\+ ROUTED /+ ROUTED M2 ( 0 0 ) ( 54 * ) NEW /' $(PART_SPARE)/final.def > $(PART_SPARE)/spare_nets_bad.def
	! cmp -s $(PART_SPARE)/final.def $(PART_SPARE)/spare_nets_bad.def
	! $(PYTHON) flow/spare_nets.py $(PART)/final.def $(PART_SPARE)/spare_nets_bad.def $(PART_SPARE)/spare.rpt \
	    > $(PART_SPARE)/spare_nets_bad.log
	grep -q '^  other nets changed  *1 _07762_$$' $(PART_SPARE)/spare_nets_bad.log
	grep -q '^FAIL  released wiring changed' $(PART_SPARE)/spare_nets_bad.log
	echo "spare-nets-bad: PASS  the wiring check rejected the copy with one more segment on _07762_"

# ----------------------------------------------------------------------------
# Releases 1.2 to 1.4 rebuilt unchanged
# ----------------------------------------------------------------------------
# SHA-256 of release 1.2's signed-off files, as its sign-off reports of R13
# hold them. The spare stages start from these files, which make rebuilds
# from the frozen tree, and each must come out as released. The bad case
# checks a list with one hash changed.
RELEASE_1_2_SHA256 := \
    947adfc399747048ba9f7fa70af652b117e66229fa96f991c041c7d83279bb4a=build/wfs_part/final.def \
    6372a1ca2b0e546485f7603f4b8c7a3cd878b35722819fc002a64b4c3e8fda28=build/wfs_part/final.gds \
    504e29b96a1c9b4c51f7b2f9fa1368e551c7105cd85b036bf3340ac2963d9c6d=build/wfs_part/synth.v \
    1b744a70fa4d7de47ea6e86897d08d327acb36a14dcfc0725769aaf8081250ef=build/wfs_part/wfs_part.lef \
    7fca5218dc0c1a23cc4320108715a5cde9715c2554a337facc94a7be7166a0ac=build/wfs_part/wfs_part_slow.lib \
    fbe14d763837307409463108477b19abdd095ff069573d5f7405d33f32e1d0a7=build/wfs_part/wfs_part_typical.lib \
    228e3d0aa2f32a40d2977e20bc11d60446695c16bd59218d3a05647356760343=build/wfs_part/wfs_part_fast.lib \
    07bab32dada57382e71345b4fbd4f10ccea011159dfc55987ed1ffa2a6030531=build/wfs_top/final.def \
    edcdfb1c670cad7e77888e0a818a68e1d390d4428111e5eeab209a591fa9ad12=build/wfs_top_eco/final.def \
    da679b04d29f4935578e41db75cf19eaebedff2bc423808d6c5aba56291e07a3=build/wfs_top_eco/final.gds \
    9d7e3c6ba9caff816fbf232f44be2019ae7852b788fddd2b92d115be24615431=build/wfs_top_eco/synth.v

# Release 1.3's signed-off files, as its sign-off reports of R14 hold them,
# with the design description that its top was signed off against. Release
# 1.4's fix starts from these.
RELEASE_1_3_SHA256 := \
    53a0b11a1489f3b1d7f03f93c0371ec943d3870304bc92bec01e269c074de2d3=build/wfs_part_spare/final.def \
    a762e4b63be368d548fc3184643af790465ad0c95b8530dd1ce7ebb054f4aeed=build/wfs_part_spare/final.gds \
    1b744a70fa4d7de47ea6e86897d08d327acb36a14dcfc0725769aaf8081250ef=build/wfs_part_spare/wfs_part.lef \
    edef444e4f16b925340f795210b95572b53ea3de7f640fb8d698611c38640ce5=build/wfs_part_spare/wfs_part_slow.lib \
    38fdbaff89fb8d559c677c4d7fc227604983b0861442a41e2c791d971069a6eb=build/wfs_part_spare/wfs_part_typical.lib \
    b7b28ef5bbb71f57b159e07b9e913bcecc27aac4d833656e212fdb208a83b3ee=build/wfs_part_spare/wfs_part_fast.lib \
    a5e462cbb509766a169be73d69a1f3daf9c53fb4b227b1fc7b07e5074ced8cdd=build/wfs_top_spare/final.def \
    23c65e01abfa9c3981e964da7529d4c47908c16e493dbd97bf8ad0a21134cffe=build/wfs_top_spare/final.gds \
    4bd8a7800488550ee4f7edc1fd17c407cae63d3c236f0742bbc3b7637c742fe4=build/eco/design.json

# Release 1.4's signed-off files, with its design description. No report of
# R15 was kept, so these are the files from which release 1.5's change was
# made (R16), rebuilt from this tree. Release 1.5's change starts from them.
RELEASE_1_4_SHA256 := \
    43bff0e8299543132e3f72e815887e302fc41ab07fec7b4b6b97fc4c3462635e=build/wfs_top_eco_dropped/final.def \
    20eca7e1d0464a0631deb58474842641b22e957358d2a34e162570b463b474d0=build/wfs_top_eco_dropped/final.gds \
    09ba5d5e0a95a923860e7a6f6bc7ddc0b5534efc66c0d2c258266a4b724cbaa0=build/wfs_top_eco_dropped/synth.v \
    196dbb4d0fb58cb7c8dc23667f89bb5dc2c8481b193f3847f56f9029c9a1e14e=build/eco_dropped/design.json

.PHONY: release-unchanged release-unchanged-bad

release-unchanged: part-final eco-final part-views check-levels part-spare-views
	for item in $(RELEASE_1_2_SHA256); do \
	    echo "$${item%%=*}  $${item#*=}"; \
	done > build/release_1_2.sha256
	for item in $(RELEASE_1_3_SHA256); do \
	    echo "$${item%%=*}  $${item#*=}"; \
	done > build/release_1_3.sha256
	for item in $(RELEASE_1_4_SHA256); do \
	    echo "$${item%%=*}  $${item#*=}"; \
	done > build/release_1_4.sha256
	sha256sum -c build/release_1_2.sha256
	sha256sum -c build/release_1_3.sha256
	sha256sum -c build/release_1_4.sha256

release-unchanged-bad: release-unchanged
	sed '1s/^./0/;1s/^00/11/' build/release_1_2.sha256 > build/release_1_2_bad.sha256
	sed '1s/^./0/;1s/^00/11/' build/release_1_3.sha256 > build/release_1_3_bad.sha256
	sed '1s/^./0/;1s/^00/11/' build/release_1_4.sha256 > build/release_1_4_bad.sha256
	! cmp -s build/release_1_2.sha256 build/release_1_2_bad.sha256
	! cmp -s build/release_1_3.sha256 build/release_1_3_bad.sha256
	! cmp -s build/release_1_4.sha256 build/release_1_4_bad.sha256
	! sha256sum -c build/release_1_2_bad.sha256 > build/release_1_2_bad.log 2>&1
	! sha256sum -c build/release_1_3_bad.sha256 > build/release_1_3_bad.log 2>&1
	! sha256sum -c build/release_1_4_bad.sha256 > build/release_1_4_bad.log 2>&1
	grep -q 'build/wfs_part/final.def: FAILED' build/release_1_2_bad.log
	grep -q 'build/wfs_part_spare/final.def: FAILED' build/release_1_3_bad.log
	grep -q 'build/wfs_top_eco_dropped/final.def: FAILED' build/release_1_4_bad.log
	echo "release-unchanged-bad: PASS  the hash check rejected a changed hash in each list"

# ----------------------------------------------------------------------------
# Spared partition in the merged top
# ----------------------------------------------------------------------------
# The top's GDS must hold the spared partition four times, cell for cell,
# and its netlist the spared partition's netlist with its spare cells. The
# ECO'd top of release 1.2, which holds the released partition, must fail.
.PHONY: spare-merged spare-merged-bad

spare-merged: check-levels spare-check flow/spare_merged.py
	$(LAYOUT_PYTHON) flow/spare_merged.py $(CHECK_TOP)/final.gds $(PART_SPARE)/final.gds $(PART)/final.gds \
	    $(PART_SPARE)/spare_cells.csv | tee $(CHECK_TOP)/spare_merged.rpt
	test $$(grep -c '^ *wfs_part u_part[0-3] ' $(CHECK_TOP)/final.v) -eq 4
	test $$(grep -c '^ *[A-Za-z0-9_]* spare_g[0-9]*_[a-z0-9_]* ' $(PART_SPARE)/final.v) -eq \
	    $$(($$(wc -l < $(PART_SPARE)/spare_cells.csv) - 1))
	echo "spare-merged: the top's netlist places four partitions, whose netlist holds $$(($$(wc -l < $(PART_SPARE)/spare_cells.csv) - 1)) spare cells"

spare-merged-bad: check-levels spare-check flow/spare_merged.py
	! $(LAYOUT_PYTHON) flow/spare_merged.py $(ECO)/final.gds $(PART_SPARE)/final.gds $(PART)/final.gds \
	    $(PART_SPARE)/spare_cells.csv > build/spare_merged_bad.log
	grep -q "^FAIL  the top's partition cell differs from the spared partition's GDS" build/spare_merged_bad.log
	echo "spare-merged-bad: PASS  the merge check rejected release 1.2's top, which holds the released partition"
