# ============================================================================
# verify.mk : model, unit benches and sign-off checks
# ============================================================================

VERILATOR  ?= verilator
SIGNOFF    ?= signoff
CELL_LIB   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ALL_RTL  := rtl/wfs_pkg.sv $(filter-out rtl/wfs_pkg.sv,$(wildcard rtl/*.sv))
SIM_MODELS := $(wildcard tb/models/*.v)
UNIT       := build/unit

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
.PHONY: model-test cases-check model

model-test:
	$(PYTHON) tests/model/test_model.py

# The committed bench cases must equal a fresh run of their generator. The
# flat IR's bad bump plan is written by hand.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > /dev/null
	diff -r -q -x flat_ir_sparse_bumps tests/cases build/cases

model: model-test cases-check

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
UNIT_BENCHES := wfs_geometry_tb wfs_part_tb wfs_tap_mbist_tb wfs_sram_models_tb
UNIT_SEEDS   := 1 2

$(UNIT)/%/Vtb: tests/unit/%.sv $(ALL_RTL) $(SIM_MODELS) tests/unit/wfs_pair_ref_pkg.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-SPECIFYIGN --top-module $(shell grep -m1 -oP '^module \K\w+' $<) --prefix Vtb -Mdir $(@D) \
	    $(ALL_RTL) tests/unit/wfs_pair_ref_pkg.sv $(SIM_MODELS) $< -v $(CELL_LIB) > $(@D)/build.log 2>&1

$(UNIT)/%.pass: $(UNIT)/%/Vtb
	for seed in $(UNIT_SEEDS); do \
	    $< +verilator+seed+$$seed +verilator+rand+reset+2 > $(UNIT)/$*.$$seed.log 2>&1; \
	    grep -q '^BENCH PASS' $(UNIT)/$*.$$seed.log || { echo "FAIL $* seed $$seed"; exit 1; }; \
	    ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(UNIT)/$*.$$seed.log || { echo "FAIL $* seed $$seed"; exit 1; }; \
	done
	touch $@

.PHONY: unit
unit: $(foreach b,$(UNIT_BENCHES),$(UNIT)/$(b).pass)

.SECONDARY:

# ----------------------------------------------------------------------------
# Power virus
# ----------------------------------------------------------------------------
# The monitor reads the partitions' ports, and the sign-off bench may not
# reach inside the design, so the monitor is bound into a build of its own.
VIRUS       := build/virus
VIRUS_BENCH := tb/wfs_tb_pkg.sv $(filter-out tb/wfs_tb_pkg.sv,$(wildcard tb/*.sv))
VIRUS_RUN   := +verilator+seed+1 +verilator+rand+reset+2

$(VIRUS)/Vtb: $(ALL_RTL) $(SIM_MODELS) $(VIRUS_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique --top-module wfs_tb --prefix Vtb -Mdir $(@D) \
	    $(ALL_RTL) $(SIM_MODELS) $(VIRUS_BENCH) -v $(CELL_LIB) > $(@D)/build.log 2>&1

.PHONY: virus virus-bad

virus: $(VIRUS)/Vtb
	$< +test=workload $(VIRUS_RUN) > $(VIRUS)/workload.log 2>&1
	grep -q '^BENCH PASS$$' $(VIRUS)/workload.log && ! grep -q 'BENCH FAIL' $(VIRUS)/workload.log || \
	    { grep -m 8 'BENCH FAIL' $(VIRUS)/workload.log; echo "FAIL  $(VIRUS)/workload.log"; exit 1; }
	for figure in frames pairs_min slew_objects_min noise_objects_min delay_step_max sample_high_min sample_low_max from_ns to_ns; do \
	    grep -q "^FIGURE virus_$$figure " $(VIRUS)/workload.log || { echo "FAIL  no FIGURE virus_$$figure"; exit 1; }; \
	done
	grep '^FIGURE virus_' $(VIRUS)/workload.log

# The bad case has an object at half the clamp, one at half scale and one
# without audio, and the planted faults add wrong pairs and a delay jump.
# Each check must report its own miss.
virus-bad: $(VIRUS)/Vtb
	$< +test=virus_bad +virus_fault $(VIRUS_RUN) > $(VIRUS)/virus_bad.log 2>&1
	grep -q 'BENCH FAIL virus_bad' $(VIRUS)/virus_bad.log
	! grep -q '^BENCH PASS$$' $(VIRUS)/virus_bad.log
	grep -q 'frame 4 misses: pairs issued (fewest 8160)' $(VIRUS)/virus_bad.log
	grep -q 'frame 1 object 5 not at the slew limit: steps 0 0 0' $(VIRUS)/virus_bad.log
	grep -q 'frame 2 object 24 not at the slew limit: steps 1 1 1, worst pair [0-9]*/256 sample over 1024 pairs' $(VIRUS)/virus_bad.log
	grep -q '^FIGURE virus_delay_step_max [0-9]\{3,\}$$' $(VIRUS)/virus_bad.log
	grep -q 'frame 1 object 21: 1024 of 1024 windows, [1-9][0-9]* silent samples' $(VIRUS)/virus_bad.log
	grep -q 'BENCH FAIL virus_bad: object 12 peaks at' $(VIRUS)/virus_bad.log
	grep -q 'BENCH FAIL virus_bad: power virus held in 0 frames, fewer than 3' $(VIRUS)/virus_bad.log
	echo "virus-bad: PASS  the virus monitor reported each planted miss"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
.PHONY: targets-part targets-top targets-bad

targets-part: build/wfs_part/place.odb
	$(PYTHON) scripts/check_targets.py part build/wfs_part/place.def --synth build/wfs_part/synth.v

targets-top: build/wfs_top/place.odb
	$(PYTHON) scripts/check_targets.py top build/wfs_top/place.def --lef build/wfs_part/wfs_part.lef --synth build/wfs_top/synth.v

# The check must fail on a placed partition with one macro turned the wrong way
# and one chain cut, and on its synthesized netlist with one buffer that drives
# nothing.
targets-bad: build/wfs_part/place.odb
	sed -e '/u_driver_table.u_macro fakeram_256x64/s/ FN ;/ N ;/' \
	    -e '0,/ SI )/s/ SI )/ D )/' build/wfs_part/place.def > build/targets_bad.def
	awk '/^endmodule/ && !added { print "  BUFx2_ASAP7_75t_R unread_copy (\n    .Y(unread_copy),\n    .A(clk)\n  );"; added = 1 } { print }' \
	    build/wfs_part/synth.v > build/targets_bad_synth.v
	! $(PYTHON) scripts/check_targets.py part build/targets_bad.def --synth build/targets_bad_synth.v > build/targets_bad.log
	grep -q 'FAIL  macro orientation' build/targets_bad.log
	grep -q 'FAIL  chains' build/targets_bad.log
	grep -q 'FAIL  unread cells .* 1 of [0-9]* cells drive no net that is read, such as unread_copy$$' build/targets_bad.log
	echo "targets-bad: PASS  the target check rejected the turned macro, the cut chain and the buffer that drives nothing"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each partial run gets its own folder, since a run empties the folder first.
SIGNOFF_JOBS ?= 4

.PHONY: bench-part bench-top bench-eco mutants-top early-part early-top

bench-part:
	$(SIGNOFF) run signoff/wfs_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_part

bench-top:
	$(SIGNOFF) run signoff/wfs_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_top

bench-eco: build/eco/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_phase.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/bench_eco

# The spared levels exist only on routed layouts, so CI checks their
# configurations' locks and designs alone. Where no lock is at hand the lock
# is not applicable, and a run that judges nothing fails, so the design
# check runs beside it.
.PHONY: lock-spare

lock-spare: build/eco/design.json build/eco_status/design.json
	$(SIGNOFF) run signoff/wfs_part_spare.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/ci/lock_part_spare
	$(SIGNOFF) run signoff/wfs_top_spare.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/ci/lock_top_spare

# Release 1.4's fixed top, likewise
.PHONY: lock-dropped

lock-dropped: build/eco_dropped/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_dropped.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/ci/lock_top_dropped

# Release 1.5's changed top, likewise
.PHONY: lock-status

lock-status: build/eco_status/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_status.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/ci/lock_top_status

mutants-top:
	$(SIGNOFF) run signoff/wfs_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_top

early-part: build/wfs_part/place.odb
	$(SIGNOFF) run signoff/wfs_part.toml --early build/wfs_part/place.def -j $(SIGNOFF_JOBS) --out build/ci/early_part

early-top: build/wfs_top/place.odb
	$(SIGNOFF) run signoff/wfs_top.toml --early build/wfs_top/place.def -j $(SIGNOFF_JOBS) --out build/ci/early_top

# ----------------------------------------------------------------------------
# Whole sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------
# Run with make -k, so that every check runs and each miss shows.
# Release 1.5 is the spared partition under the patched constraints and the
# changed top, and the project's own checks take them. The earlier releases'
# configurations run in signoff-releases, which make signoff leaves out.
.PHONY: signoff signoff-part signoff-top signoff-eco signoff-releases own-checks vt-mix-final targets-final
.PHONY: signoff-part-spare signoff-top-spare signoff-top-dropped signoff-part-status signoff-top-status check-levels

# SIGNOFF_FLAGS passes --record or --release to every run.
SIGNOFF_FLAGS ?=

signoff-part: part-final
	$(SIGNOFF) run signoff/wfs_part.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top: top-final signoff-part
	$(SIGNOFF) run signoff/wfs_top.toml -j 8 $(SIGNOFF_FLAGS)

signoff-eco: eco-final signoff-part build/eco/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_phase.toml -j 8 $(SIGNOFF_FLAGS)

signoff-releases: signoff-part signoff-top signoff-eco signoff-top-spare signoff-top-dropped

signoff-part-spare: part-spare build/eco_status/design.json
	$(SIGNOFF) run signoff/wfs_part_spare.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top-spare: top-spare signoff-part-spare build/eco/design.json
	$(SIGNOFF) run signoff/wfs_top_spare.toml -j 8 $(SIGNOFF_FLAGS)

signoff-top-dropped: fix-final fix-synth signoff-part-spare build/eco_dropped/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_dropped.toml -j 8 $(SIGNOFF_FLAGS)

signoff-part-status: signoff-part-spare

signoff-top-status: status-final status-synth signoff-part-spare build/eco_status/design.json
	$(SIGNOFF) run signoff/wfs_top_eco_status.toml -j 8 $(SIGNOFF_FLAGS)

# The fix starts from the spared top and the status change from the fix, so
# their syntheses, which sign-off and the checks compare with, are targets of
# their own.
check-levels: part-spare top-spare fix-final fix-synth status-final status-synth part-status-views

vt-mix-final: part-final eco-final check-levels
	$(PYTHON) flow/vt_mix.py build/wfs_part/final.v
	$(PYTHON) flow/vt_mix.py $(ECO)/final.v
	$(PYTHON) flow/vt_mix.py $(TOP_SPARE)/final.v
	$(PYTHON) flow/vt_mix.py $(CHECK_PART)/final.v
	$(PYTHON) flow/vt_mix.py $(CHECK_TOP)/final.v

# SLVT cells after each stage that changes cells, at both levels. Only the
# top has the threshold recovery after routing.
VT_STAGES_wfs_part := 7_global 9_repair 10_cts 11_groute 13_eco final
VT_STAGES_wfs_top  := 7_global 9_repair 10_cts 11_groute 12_vt 13_eco final
VT_STAGES_wfs_top_eco := 13_eco final
VT_STAGES_spare       := 13_spare final
VT_STAGES_fix         := 13_fix final

.PHONY: vt-stages

vt-stages: part-final top-final eco-final check-levels
	for level in wfs_part wfs_top wfs_top_eco wfs_part_spare wfs_top_spare wfs_top_eco_dropped wfs_top_eco_status; do \
	    stages="$(VT_STAGES_wfs_part)"; \
	    if [ $$level = wfs_top ]; then stages="$(VT_STAGES_wfs_top)"; fi; \
	    if [ $$level = wfs_top_eco ]; then stages="$(VT_STAGES_wfs_top_eco)"; fi; \
	    case $$level in *_spare) stages="$(VT_STAGES_spare)";; *_dropped|*_status) stages="synth $(VT_STAGES_fix)";; *) stages="synth $$stages";; esac; \
	    for stage in $$stages; do \
	        file=build/$$level/$$stage.def; \
	        if [ $$stage = synth ]; then file=build/$$level/synth.v; fi; \
	        $(PYTHON) flow/vt_mix.py $$file > build/$$level/vt_$$stage.rpt || true; \
	        grep -q '^SLVT ' build/$$level/vt_$$stage.rpt || { echo "vt-stages: no count for $$file"; exit 1; }; \
	        printf '%-11s %-10s %s\n' $$level $$stage "$$(grep '^SLVT  *[0-9]\|^total' build/$$level/vt_$$stage.rpt | tr -s ' ' | tr '\n' ' ')"; \
	    done; \
	done | tee build/vt_stages.rpt

# Cells that each stage turned to SLVT, and their setup slack at SS in mode
# func on the final layout with its parasitics. VT_SLACK_LEVELS takes other
# level folders too, such as a release's kept layouts, with a VT_SLACK_DIR of
# their own. The bad cases lack a stage's DEF and the final parasitics.
VT_SLACK_LEVELS ?= $(PART) $(TOP)
VT_SLACK_DIR    ?= build/vt_slack
VT_SLACK_STAGES := 7_global 9_repair 10_cts 11_groute
VT_SLACK_ENV     = NUM_THREADS=4 LEVEL_DIR=$$level_dir VT_CELLS=$(VT_SLACK_DIR)/$$level.cells \
                   VT_SLACK_REPORT=$(VT_SLACK_DIR)/$$level.rpt

.PHONY: vt-slack vt-slack-bad

vt-slack:
	mkdir -p $(VT_SLACK_DIR)
	for level_dir in $(VT_SLACK_LEVELS); do \
	    level=$$(basename $$level_dir); \
	    rm -f $(VT_SLACK_DIR)/$$level.cells $(VT_SLACK_DIR)/$$level.rpt; \
	    $(PYTHON) flow/vt_turned.py $$level_dir $(VT_SLACK_DIR)/$$level.cells $(VT_SLACK_STAGES); \
	    case $$level in \
	        wfs_part) $(PART_ENV) $(VT_SLACK_ENV) $(LAYOUT) flow/vt_slack.tcl > $(VT_SLACK_DIR)/$$level.log 2>&1 ;; \
	        wfs_top)  $(TOP_ENV) $(VT_SLACK_ENV) $(LAYOUT) flow/vt_slack.tcl > $(VT_SLACK_DIR)/$$level.log 2>&1 ;; \
	        *) echo "vt-slack: $$level_dir is no level folder"; exit 1 ;; \
	    esac || { grep -m 3 'ERROR\|Error' $(VT_SLACK_DIR)/$$level.log || true; echo "vt-slack: no figures for $$level_dir"; exit 1; }; \
	    test -s $(VT_SLACK_DIR)/$$level.rpt || { echo "vt-slack: no report for $$level_dir"; exit 1; }; \
	    cat $(VT_SLACK_DIR)/$$level.rpt; \
	done

vt-slack-bad:
	rm -rf build/vt_slack_bad
	for case in stage spef; do \
	    mkdir -p build/vt_slack_bad/$$case/wfs_part; \
	    ln -s $(abspath $(PART))/* build/vt_slack_bad/$$case/wfs_part/; \
	done
	rm build/vt_slack_bad/stage/wfs_part/10_cts.def build/vt_slack_bad/spef/wfs_part/final.spef
	! $(MAKE) --no-print-directory vt-slack VT_SLACK_LEVELS=build/vt_slack_bad/stage/wfs_part \
	    VT_SLACK_DIR=build/vt_slack_bad/stage > build/vt_slack_bad/stage.log 2>&1
	grep -q 'vt-slack: missing build/vt_slack_bad/stage/wfs_part/10_cts.def' build/vt_slack_bad/stage.log
	! $(MAKE) --no-print-directory vt-slack VT_SLACK_LEVELS=build/vt_slack_bad/spef/wfs_part \
	    VT_SLACK_DIR=build/vt_slack_bad/spef > build/vt_slack_bad/spef.log 2>&1
	grep -q 'vt-slack: no parasitics' build/vt_slack_bad/spef.log
	grep -q 'vt-slack: no figures for build/vt_slack_bad/spef/wfs_part' build/vt_slack_bad/spef.log
	echo "vt-slack-bad: PASS  the check rejected both bad cases, as it must"

# The top's check must fail with the TAP's state register and the memory test
# controller's active flag moved to the die's south-west corner.
targets-final: check-levels
	$(PYTHON) scripts/check_targets.py part $(CHECK_PART)/final.def --synth build/wfs_part/synth.v
	$(PYTHON) scripts/check_targets.py top $(CHECK_TOP)/final.def --lef $(CHECK_PART)/wfs_part.lef --synth $(CHECK_TOP_SYNTH) \
	    --routed $(CHECK_TOP)/final.v
	@sed -e '/^ *- u_tap\.state/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1000 1000 )/' \
	    -e '/^ *- u_mbist\.bist_active/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1000 1000 )/' \
	    $(CHECK_TOP)/final.def > build/targets_top_bad.def
	@! $(PYTHON) scripts/check_targets.py top build/targets_top_bad.def --lef $(CHECK_PART)/wfs_part.lef \
	    > build/targets_top_bad.log
	@grep -q 'FAIL  test logic' build/targets_top_bad.log
	@grep -q 'FAIL  memory test' build/targets_top_bad.log
	@echo "targets-final: PASS  the target check rejected the top with the TAP's state and the MBIST flag moved to a corner"

# The spared levels' check accepts spare flip-flops off the chains and spare
# cells with open outputs by name alone. It must fail on the spared
# partition with one ordinary flip-flop taken off its chain, on the spared
# top with its first group that has a flip-flop renamed, and on the spared
# partition with a spare flip-flop's SE left open.
TARGETS_SPARE := build/targets_spare

.PHONY: targets-spare-bad

targets-spare-bad: check-levels
	mkdir -p $(TARGETS_SPARE)
	$(PYTHON) scripts/check_targets.py part $(CHECK_PART)/final.def > $(TARGETS_SPARE)/part.log
	$(PYTHON) scripts/check_targets.py top $(CHECK_TOP)/final.def --lef $(CHECK_PART)/wfs_part.lef \
	    --routed $(CHECK_TOP)/final.v > $(TARGETS_SPARE)/top.log
	grep -q '^PASS  spare flops  *[1-9][0-9]* off the chains, accepted by name$$' $(TARGETS_SPARE)/part.log
	grep -q '^PASS  spare flops  *[1-9][0-9]* off the chains, accepted by name$$' $(TARGETS_SPARE)/top.log
	grep -q '^PASS  spare cells  *[1-9][0-9]* with open outputs, accepted by name$$' $(TARGETS_SPARE)/top.log
	$(PYTHON) scripts/check_targets.py part $(CHECK_PART)/final.def \
	    --unchain $(TARGETS_SPARE)/unchained.def > $(TARGETS_SPARE)/unchain.log
	! $(PYTHON) scripts/check_targets.py part $(TARGETS_SPARE)/unchained.def > $(TARGETS_SPARE)/unchained.log
	grep -q 'FAIL  chains .*(scan flops on no chain and not spare: 1, first ' $(TARGETS_SPARE)/unchained.log
	group=$$(grep -o -m 1 'spare_g[0-9]*_sdf' $(CHECK_TOP)/final.v | sed 's/spare_\(g[0-9]*\)_sdf/\1/'); \
	test -n "$$group"; \
	sed "s/\bspare_$${group}_/extra_$${group}_/g" $(CHECK_TOP)/final.def > $(TARGETS_SPARE)/renamed.def; \
	sed "s/\bspare_$${group}_/extra_$${group}_/g" $(CHECK_TOP)/final.v > $(TARGETS_SPARE)/renamed.v; \
	! $(PYTHON) scripts/check_targets.py top $(TARGETS_SPARE)/renamed.def --lef $(CHECK_PART)/wfs_part.lef \
	    --routed $(TARGETS_SPARE)/renamed.v > $(TARGETS_SPARE)/renamed.log; \
	grep -q "FAIL  chains .*(scan flops on no chain and not spare: 1, first extra_$${group}_sdf)$$" $(TARGETS_SPARE)/renamed.log; \
	grep -q "FAIL  routed unread cells .* cells drive no net that is read, such as extra_$${group}_" $(TARGETS_SPARE)/renamed.log
	sed 's/ ( spare_g000_sdf SE )//' $(CHECK_PART)/final.def > $(TARGETS_SPARE)/untied.def
	! cmp -s $(CHECK_PART)/final.def $(TARGETS_SPARE)/untied.def
	! $(PYTHON) scripts/check_targets.py part $(TARGETS_SPARE)/untied.def > $(TARGETS_SPARE)/untied.log
	grep -q 'FAIL  spare flops .*(first: spare_g000_sdf, SE not tied)$$' $(TARGETS_SPARE)/untied.log
	echo "targets-spare-bad: PASS  the good levels passed with their spares, and the check rejected the three bad copies"

own-checks: vt-mix-final targets-final targets-spare-bad netlist-checks flat-timing virus-final virus-final-bad \
            spare-equiv-part spare-equiv-part-bad fix-equiv-final fix-equiv-final-bad fix-equiv-new-logic \
            leakage vt-stages \
            spare-check spare-check-bad spare-protect spare-protect-bad spare-paths spare-views spare-nets \
            spare-nets-bad spare-merged spare-merged-bad release-unchanged release-unchanged-bad \
            fix-plan-bad fix-nets fix-nets-bad fix-timing fix-paths fix-clock fix-check fix-check-bad \
            merge-sat merge-sat-old dropped-model-test \
            status-equiv-final status-equiv-final-bad status-plan-bad status-nets status-nets-bad status-timing \
            status-paths status-check scan-en-timing part-status-views status-bench status-bench-old status-bench-mut

# The flat IR drop takes both levels' power tables from their whole sign-off.
flat-ir: signoff-top-status
flat-ir-before: signoff-top-status
flat-ir-bad: signoff-top-status

signoff: signoff-part-spare signoff-top-status own-checks flat-ir flat-ir-before flat-ir-bad handoff-bad fix-views fix-picture \
         status-views status-picture

# ----------------------------------------------------------------------------
# RTL against release 1.0
# ----------------------------------------------------------------------------
# The merge select by column and the groups' one-bit BIST background came
# after release 1.0. Both changed units are proved equal to that release's
# text with registers matched, and the proof must find a select that takes
# the wrong row of a column.
RTL_RELEASE ?= 028efe0

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv:
	scripts/rtl_equiv.sh build/rtl_equiv $(RTL_RELEASE) 2>&1 | tee build/rtl_equiv.log

rtl-equiv-bad:
	scripts/rtl_equiv.sh --mutant build/rtl_equiv_bad $(RTL_RELEASE) 2>&1 | tee build/rtl_equiv_bad.log
