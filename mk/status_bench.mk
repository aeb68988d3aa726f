# ============================================================================
# status_bench.mk : MBIST capture across rst_n
# ============================================================================

STATUS_BENCH     := tests/unit/wfs_tap_status_tb.sv
STATUS_FILES     := wfs_pkg.sv wfs_sync.sv wfs_reset_sync.sv wfs_reset_pipe.sv wfs_tap.sv wfs_mbist_ctrl.sv
STATUS_SIM       := build/status_bench
STATUS_SIM_OLD   := build/status_bench_old
STATUS_SIM_MUT   := build/status_bench_mut

# The TAP and the controller alone need no more than two threads.
status-bench status-bench-old status-bench-mut: private NUM_THREADS = 2

.PHONY: status-bench status-bench-old status-bench-mut

# ----------------------------------------------------------------------------
# Release 1.5 status
# ----------------------------------------------------------------------------
status-bench: build/eco_status/design.json $(STATUS_BENCH)
	$(call file_list,$(STATUS_SIM)/bench.f,$(addprefix $(STATUS_TREE)/rtl/,$(STATUS_FILES)) $(STATUS_BENCH))
	$(SIMULATE) wfs_tap_status_tb $(STATUS_SIM)/bench.f $(STATUS_SIM)/status.log
	$(call verdict,$(STATUS_SIM)/status.log)

# ----------------------------------------------------------------------------
# Mixed captures
# ----------------------------------------------------------------------------
# Release 1.4 clears the map at once but passes fail through the TAP's
# synchroniser beside done, so a capture shortly after rst_n reads done and
# fail without the map.
status-bench-old: build/eco_dropped/design.json $(STATUS_BENCH)
	$(call file_list,$(STATUS_SIM_OLD)/bench.f,$(addprefix $(DROPPED_TREE)/rtl/,$(STATUS_FILES)) $(STATUS_BENCH))
	$(SIMULATE) wfs_tap_status_tb $(STATUS_SIM_OLD)/bench.f $(STATUS_SIM_OLD)/status.log || true
	grep -q 'BENCH FAIL capture at t=45 ns: busy 0 done 1 fail 1 map 0x000000000, expected the whole result or zero$$' $(STATUS_SIM_OLD)/status.log
	! grep -q 'BENCH PASS' $(STATUS_SIM_OLD)/status.log
	echo "status-bench-old: PASS  the bench rejected release 1.4's RTL, whose capture at 45 ns reads done and fail without the map"

# A copy of release 1.5 whose reset clears the map again must fail alike.
status-bench-mut: build/eco_status/design.json $(STATUS_BENCH)
	mkdir -p $(STATUS_SIM_MUT)/rtl
	cp $(addprefix $(STATUS_TREE)/rtl/,$(STATUS_FILES)) $(STATUS_SIM_MUT)/rtl/
	sed -i 's/^    if (state == RUN && all_done) begin$$/    if (!rst_n) begin\n      mbist_fail_map <= '"'0"';\n    end else if (state == RUN \&\& all_done) begin/' \
	    $(STATUS_SIM_MUT)/rtl/wfs_mbist_ctrl.sv
	test $$(grep -c "mbist_fail_map <= '0;" $(STATUS_SIM_MUT)/rtl/wfs_mbist_ctrl.sv) -eq 1
	$(call file_list,$(STATUS_SIM_MUT)/bench.f,$(addprefix $(STATUS_SIM_MUT)/rtl/,$(STATUS_FILES)) $(STATUS_BENCH))
	$(SIMULATE) wfs_tap_status_tb $(STATUS_SIM_MUT)/bench.f $(STATUS_SIM_MUT)/status.log || true
	grep -q 'BENCH FAIL capture at t=45 ns: busy 0 done 1 fail 1 map 0x000000000, expected the whole result or zero$$' $(STATUS_SIM_MUT)/status.log
	! grep -q 'BENCH PASS' $(STATUS_SIM_MUT)/status.log
	echo "status-bench-mut: PASS  the bench rejected the copy whose reset clears the map"
