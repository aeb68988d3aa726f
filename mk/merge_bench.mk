# ============================================================================
# merge_bench.mk : dropped-frame count of the output merge
# ============================================================================

MERGE_BENCH   := tests/unit/wfs_out_merge_sat_tb.sv
MERGE_FILES   := wfs_pkg.sv wfs_clock_gate.sv wfs_out_merge.sv
MERGE_SAT     := build/merge_sat
MERGE_SAT_OLD := build/merge_sat_old
MERGE_SAT_MUT := build/merge_sat_mut

# The merge alone needs no more than two threads.
merge-sat merge-sat-old merge-sat-mut: private NUM_THREADS = 2

.PHONY: merge-sat merge-sat-old merge-sat-mut

# ----------------------------------------------------------------------------
# Release 1.4 merge
# ----------------------------------------------------------------------------
merge-sat: build/eco_dropped/design.json $(MERGE_BENCH)
	$(call file_list,$(MERGE_SAT)/bench.f,$(addprefix $(DROPPED_TREE)/rtl/,$(MERGE_FILES)) $(MERGE_BENCH))
	$(SIMULATE) wfs_out_merge_sat_tb $(MERGE_SAT)/bench.f $(MERGE_SAT)/sat.log
	$(call verdict,$(MERGE_SAT)/sat.log)

# ----------------------------------------------------------------------------
# Wrapping counts
# ----------------------------------------------------------------------------
# Release 1.3's count wraps, so 256 drops read as none and the bench must
# fail with that check's own message.
merge-sat-old: build/eco/design.json $(MERGE_BENCH)
	$(call file_list,$(MERGE_SAT_OLD)/bench.f,$(addprefix $(ECO_TREE)/rtl/,$(MERGE_FILES)) $(MERGE_BENCH))
	$(SIMULATE) wfs_out_merge_sat_tb $(MERGE_SAT_OLD)/bench.f $(MERGE_SAT_OLD)/sat.log || true
	grep -q 'BENCH FAIL dropped count after 256 drops: header reads 0, expected 255$$' $(MERGE_SAT_OLD)/sat.log
	! grep -q 'BENCH PASS' $(MERGE_SAT_OLD)/sat.log
	echo "merge-sat-old: PASS  the bench rejected release 1.3's merge, whose count reads 0 after 256 drops"

# A copy of the release 1.4 merge that stops one short must fail at 255 drops.
merge-sat-mut: build/eco_dropped/design.json $(MERGE_BENCH)
	mkdir -p $(MERGE_SAT_MUT)/rtl
	cp $(addprefix $(DROPPED_TREE)/rtl/,$(MERGE_FILES)) $(MERGE_SAT_MUT)/rtl/
	sed -i "s/(dropped != 8'hFF)/(dropped != 8'hFE)/" $(MERGE_SAT_MUT)/rtl/wfs_out_merge.sv
	test $$(grep -c "(dropped != 8'hFE)" $(MERGE_SAT_MUT)/rtl/wfs_out_merge.sv) -eq 1
	$(call file_list,$(MERGE_SAT_MUT)/bench.f,$(addprefix $(MERGE_SAT_MUT)/rtl/,$(MERGE_FILES)) $(MERGE_BENCH))
	$(SIMULATE) wfs_out_merge_sat_tb $(MERGE_SAT_MUT)/bench.f $(MERGE_SAT_MUT)/sat.log || true
	grep -q 'BENCH FAIL dropped count after 255 drops: header reads 254, expected 255$$' $(MERGE_SAT_MUT)/sat.log
	! grep -q 'BENCH PASS' $(MERGE_SAT_MUT)/sat.log
	echo "merge-sat-mut: PASS  the bench rejected the merge that stops at 254"
