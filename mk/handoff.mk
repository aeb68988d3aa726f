# ============================================================================
# handoff.mk : hand-off views of each level
# ============================================================================

HANDOFF := build/handoff

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Each mode's constraints are the timer's, written with the views, so that
# reference pins and port budgets are resolved to numbers. Like the views
# they leave the input drivers out, which the integrating level gives.
# $(1) level folder, $(2) design
define level_handoff
$(HANDOFF)/$(2)/manifest.txt: $(1)/final.gds $(1)/final.v $(1)/final.spef $$(filter $(1)/%,$$(PART_VIEWS) $$(TOP_VIEWS))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(1)/final.gds   $$(@D)/$(2).gds
	cp $(1)/final.v     $$(@D)/$(2).v
	cp $(1)/final.spef  $$(@D)/$(2).spef
	cp $(1)/$(2).lef    $$(@D)/$(2).lef
	for role in slow typical fast; do cp $(1)/$(2)_$$$$role.lib $$(@D)/; done
	for mode in func shift mbist; do cp $(1)/$(2)_$$$$mode.sdc $$(@D)/; done
	cd $$(@D) && sha256sum $(2).* $(2)_*.lib $(2)_*.sdc > manifest.txt
endef

$(eval $(call level_handoff,$(PART),wfs_part))
$(eval $(call level_handoff,$(TOP),wfs_top))

# ----------------------------------------------------------------------------
# Power virus and IR drop
# ----------------------------------------------------------------------------
# The virus vectors are the stimulus and the activity of the routed netlists
# that make virus-final writes, and the IR maps those of the flat analysis.
$(HANDOFF)/virus/manifest.txt: virus-final
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(VIRUS_FINAL)/stim.mem $(VIRUS_FINAL)/activity.saif $(VIRUS_FINAL)/activity_nets.saif $(@D)/
	cp $(VIRUS_FINAL)/manifest.txt $(@D)/virus.txt
	cd $(@D) && sha256sum stim.mem activity.saif activity_nets.saif virus.txt > manifest.txt

$(HANDOFF)/ir/manifest.txt: flat-ir flat-ir-before
	rm -rf $(@D)
	mkdir -p $(@D)
	for net in $(FLAT_IR_NETS); do \
	    cp $(FLAT_IR)/$$net.map.csv $(@D)/$$net.after.csv; cp $(FLAT_IR)/$$net.map.png $(@D)/$$net.after.png; \
	    cp $(FLAT_IR)_before/$$net.map.csv $(@D)/$$net.before.csv; cp $(FLAT_IR)_before/$$net.map.png $(@D)/$$net.before.png; \
	done
	cp $(FLAT_IR)/flat_ir.rpt $(@D)/flat_ir.after.rpt
	cp $(FLAT_IR)_before/flat_ir.rpt $(@D)/flat_ir.before.rpt
	cp $(FLAT_IR)/regions.tsv $(@D)/
	cd $(@D) && sha256sum *.csv *.png *.rpt regions.tsv > manifest.txt

.PHONY: handoff handoff-part handoff-top handoff-virus handoff-ir

handoff-part:  part-final $(HANDOFF)/wfs_part/manifest.txt
handoff-top:   top-final $(TOP_VIEWS) $(HANDOFF)/wfs_top/manifest.txt
handoff-virus: $(HANDOFF)/virus/manifest.txt
handoff-ir:    $(HANDOFF)/ir/manifest.txt
handoff:       handoff-part handoff-top handoff-virus handoff-ir
