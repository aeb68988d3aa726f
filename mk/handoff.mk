# ============================================================================
# handoff.mk : hand-off views of each level
# ============================================================================

HANDOFF := build/handoff

# The hand-off takes the files that the flow, sign-off and the flat analysis
# left, and starts none of them. A missing file stops it with the target that
# writes it, and a level's file must equal the one that its sign-off checked.
# Each manifest names the commit, the sign-off run and the log of each file.
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Each mode's constraints are the timer's, written with the views, so that
# reference pins and port budgets are resolved to numbers. Like the views
# they leave the input drivers out, which the integrating level gives.
# Release 1.5 hands off the spared partition, whose views are written again
# under the patched constraints, and the changed top, each with its table of
# spare cells, in which the top's marks the spares that the fix took.
# $(1) level folder, $(2) design, $(3) hand-off target, $(4) sign-off
# configuration, $(5) name of the level in the flow's make targets, $(6)
# folder of the views and constraints
define level_handoff
.PHONY: handoff-$(3)
handoff-$(3):
	$$(HANDOFF_MANIFEST) --out $(HANDOFF)/$(2) --title "hand-off of $(2)" \
	    --report build/signoff/$(4)/report.json --report-target signoff-$(5) \
	    $(2).gds=$(1)/final.gds=$(5)-final=$(1)/logs/stream.log \
	    $(2).v=$(1)/final.v=$(5)-final=$(1)/logs/final.log \
	    $(2).spef=$(1)/final.spef=$(5)-final=$(1)/logs/final.log \
	    $(2).lef=$(6)/$(2).lef=$(5)-views=$(6)/logs/views_slow.log \
	    $$(foreach role,slow typical fast,$(2)_$$(role).lib=$(6)/$(2)_$$(role).lib=$(5)-views=$(6)/logs/views_$$(role).log) \
	    $$(foreach mode,func shift mbist,$(2)_$$(mode).sdc=$(6)/$(2)_$$(mode).sdc=$(5)-views=$(6)/logs/views_slow.log)
endef

$(eval $(call level_handoff,$(CHECK_PART),wfs_part,part,$(CHECK_PART_RUN),part-status,$(CHECK_PART_VIEWS)))
$(eval $(call level_handoff,$(CHECK_TOP),wfs_top,top,$(CHECK_TOP_RUN),top-status,$(CHECK_TOP)))

.PHONY: handoff-spares

handoff-spares:
	$(HANDOFF_MANIFEST) --out $(HANDOFF)/spares --title "spare cells of both levels" \
	    wfs_part_spares.csv=$(CHECK_PART)/spare_cells.csv=spare-check=$(CHECK_PART)/spare_check.rpt \
	    wfs_top_spares.csv=$(CHECK_TOP)/spare_cells.csv=status-check=$(CHECK_TOP)/spare_check.rpt

# ----------------------------------------------------------------------------
# Power virus and IR drop
# ----------------------------------------------------------------------------
# The virus vectors are the stimulus and the activity of the routed netlists
# that make virus-final writes, and the IR maps those of the flat analysis,
# after and before the bumps reached the die's edges.
HANDOFF_IR_FILES = \
    $(foreach net,$(FLAT_IR_NETS), \
        $(net).after.csv=$(FLAT_IR)/$(net).map.csv=flat-ir=$(FLAT_IR)/flat_ir.log \
        $(net).after.png=$(FLAT_IR)/$(net).map.png=flat-ir=$(FLAT_IR)/flat_ir.log \
        $(net).before.csv=$(FLAT_IR)_before/$(net).map.csv=flat-ir-before=$(FLAT_IR)_before/flat_ir.log \
        $(net).before.png=$(FLAT_IR)_before/$(net).map.png=flat-ir-before=$(FLAT_IR)_before/flat_ir.log) \
    flat_ir.after.rpt=$(FLAT_IR)/flat_ir.rpt=flat-ir=$(FLAT_IR)/flat_ir.log \
    flat_ir.before.rpt=$(FLAT_IR)_before/flat_ir.rpt=flat-ir-before=$(FLAT_IR)_before/flat_ir.log \
    regions.tsv=$(FLAT_IR)/regions.tsv=flat-ir=$(FLAT_IR)/flat_ir.log

.PHONY: handoff handoff-virus handoff-ir

handoff-virus:
	$(HANDOFF_MANIFEST) --out $(HANDOFF)/virus --title "power virus of the routed netlists" \
	    $(foreach file,stim.mem activity.saif activity_nets.saif,$(file)=$(VIRUS_FINAL)/$(file)=virus-final=$(VIRUS_FINAL)/window.log) \
	    virus.txt=$(VIRUS_FINAL)/manifest.txt=virus-final=$(VIRUS_FINAL)/window.log

handoff-ir:
	$(HANDOFF_MANIFEST) --out $(HANDOFF)/ir --title "flat IR drop at 1.25 times the virus power" $(HANDOFF_IR_FILES)

handoff: handoff-part handoff-top handoff-spares handoff-virus handoff-ir

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The hand-off must stop where the partition's GDS differs from the one that
# its sign-off checked (here a copy of the report with another hash), and
# where a file is missing.
HANDOFF_BAD := build/handoff_bad

.PHONY: handoff-bad

handoff-bad: signoff-part-spare
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	sed -E 's|("$(CHECK_PART)/final.gds": ")[0-9a-f]+"|\1$(shell printf '0%.0s' {1..64})"|' build/signoff/$(CHECK_PART_RUN)/report.json > $(HANDOFF_BAD)/report.json
	! cmp -s build/signoff/$(CHECK_PART_RUN)/report.json $(HANDOFF_BAD)/report.json
	! $(HANDOFF_MANIFEST) --out $(HANDOFF_BAD)/changed --title "changed GDS" --report $(HANDOFF_BAD)/report.json \
	    wfs_part.gds=$(CHECK_PART)/final.gds=part-spare-final=$(CHECK_PART)/logs/stream.log 2> $(HANDOFF_BAD)/changed.log
	grep -q '^handoff: $(CHECK_PART)/final.gds differs from the file that $(HANDOFF_BAD)/report.json checked$$' $(HANDOFF_BAD)/changed.log
	! $(HANDOFF_MANIFEST) --out $(HANDOFF_BAD)/missing --title "missing map" \
	    VDD.after.csv=$(HANDOFF_BAD)/VDD.map.csv=flat-ir=$(FLAT_IR)/flat_ir.log 2> $(HANDOFF_BAD)/missing.log
	grep -q "^handoff: $(HANDOFF_BAD)/VDD.map.csv is missing: 'make flat-ir' writes it$$" $(HANDOFF_BAD)/missing.log
	echo "handoff-bad: PASS  the manifest rejected a changed GDS and a missing map"
